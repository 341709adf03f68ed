# sdm_tile fixes on the routed tile, sourced inside the ECO's incremental route
