# taree_sdm fixes on the routed top, sourced inside the ECO's incremental route
