Runs
====

Each row is a layout or sign-off run that decided something. Slack is in ps at
SS for setup and at FF for hold unless the note says otherwise; placement rows
use ideal clocks. A record of each run is beside this page.

.. table::

   ==== ====================== ========= ========= =========== ======== ======== ========== ======= ================= ============================================
   run  commit                 level     stage     WNS         TNS      hold     overflow   DRC     area              note
   ==== ====================== ========= ========= =========== ======== ======== ========== ======= ================= ============================================
   R01  2694bfa                tile      place     +37.2       0        +6.9     n/a        n/a     28,274 cells,     first placement at 943 ps
                                                                                                    59.1%
   R02  2694bfa (top RTL       top       place     -181.6      n/a      n/a      n/a        n/a     n/a               trial from views of the placed tile
        before aac7ea3)
   R03  1b1c283 (before the    tile      route     +40.9       0        +8.7     0          0       30,297 cells,     first tree, global and detailed route
        follow-pin grid)                                                                            61.9%
   R04  1b1c283 (as R03)       tile      sign-off  +50.4       0        +8.0     0          42      30,297 cells      FAIL structure, ir 0.607%, drc V1.S.3,
                                                                                                                      record
   R05  1b1c283                tile      route     +32.1       0        +8.4     0          0       62.2%             M1+M2 follow-pin grid: drc and ir pass
   R06  1b1c283                top       place     +58.9       0        +44.2    n/a        n/a     24,294 cells,     chain ends, reset input register, repair
                                                                                                    53.7%
   R07  cd23eac                tile      sign-off  +46.2       0        +8.4     0          0       30,512 cells,     SIGNOFF PASS, 15.4 mW
                                                                                                    8,269 um2 die
   R08  cd23eac and the next   top       sign-off  +31.9       0        +8.3     0          61      24,508 cells,     FAIL equiv, rtl, structure (fixed since),
        flow commit                                                                                 52.1%             ir 19.15%, drc V1.S.3, record
   R09  548ea06                top       sign-off  +61.7       0        +15.3    0          0       159,667 um2 die,  28 passed, ir open (19.03%), 205.7 mW;
                                                                                                    52.1%             recorded in runs/signoff.csv
   ==== ====================== ========= ========= =========== ======== ======== ========== ======= ================= ============================================
