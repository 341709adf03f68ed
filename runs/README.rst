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
   R10  13d9932 to 48e178d     tile,     route,    tile +37.0  0        +8.2     0          0       8,255 um2 tile,   ratio-true dies, channels 11.994 um, cfg_clk
                               top       sign-off  top +61.1                                        159,315 um2 top   trunk copy (flat skew 18.9 ps SS), derived
                                                                                                                      tile budgets; tile fails record only
   R11  66494ed                top       sign-off  n/a         n/a      n/a      0          n/a     159,315 um2       40 um bump array: ir 1.34% VDD, 1.31% VSS
                                         (ir,                                                                         (R09 19.03%, 17.44%)
                                         grid)
   R12  7de459a copy, 1a3149b  tile,     Vt ECO    tile +14.7  0        +8.4     n/a        n/a     no change         tile ECO SIGNOFF PASS on the R07 copy;
                               top                 top +6.1                                                           leakage tile 17.1 to 8.8 uW, top 6.7 to 3.5
                                                                                                                      uW on R10
   R13  3285c18, clean clone   all       sign-off  tile +37.0  0        +8.2     0          0       8,255 um2 tile,   PASS tile, top, tile.vt; FAIL top.vt setup
                                                   top +69.2            +14.1                       159,315 um2 top   -1.3 ps; own flat skew 35.9 ps; 15 of 20
                                                                                                                      steps pass
   R14  97b9569, clean clone   all       sign-off  tile +34.5  0        +8.0     0          0       8,255 um2 tile,   SIGNOFF PASS at all four; flat skew 10.6 ps;
                                                   top +64.8            +15.4                       159,315 um2 top   top.vt +1.8 ps; 19 of 19 steps pass
   R15  f16dd3d, R14 layouts   tile,     release   as R14      0        as R14   0          0       as R14            --release SIGNOFF PASS at sdm_tile,
                               top                                                                                    sdm_tile.vt, taree_sdm.vt (record R14)
   R16  3e0feb9, clean clone   all       sign-off  tile +34.5  0        +8.0     0          0       159,315 um2 top,  1.1: PASS tile, top, tile.vt; top.vt killed
                                                   top +62.0            +15.0                       26,412 top cells  (out of memory); 19 of 20 steps; current
                                                                                                                      density 1.08 mA/um; ir 1.12%
   R17  R16's build, 1817a87   top.vt,   sign-off, top.vt      0        +15.0 ps   0          0       as R16            top.vt alone: FAIL, mutants killed (memory)
                               releases  release   top +11.1                                                             --release PASS sdm_tile, sdm_tile.vt
   R18  c1d62d8, clean clone   all       own       as R16      0        as R16   0          n/a     as R16            stopped in sdm_tile's sign-off once the
                                         checks                                                                       M5 model failed R16's layout; 16 own steps
                                                                                                                      passed
   R19  92912b1, clean clone   all       sign-off  tile +34.5  0        +8.0     0          0       159,315 um2 top,  1.1: SIGNOFF PASS at all four; 20 of 20
                                                   top +99.2            +15.0                       25,776 top cells  steps; top.vt +11.2 ps; M5 0.70, pad exit
                                                                                                                      1.10 mA/um; ir 1.12%; flat skew 21.0 ps
   R20  92912b1, R19 build     all       release   as R19      0        as R19   0          0       as R19            --release PASS tile, top, tile.vt; top.vt
                                                                                                                      FAIL: faults (views_liberty_setup could not
                                                                                                                      run clean in the copy), 32 others passed
   R21  bd1024f, R19 build     top.vt    release   as R19      0        as R19   0          0       as R19            --release SIGNOFF PASS, 33 checks; faults 10 of
                                                                                                                      10 with the mended Liberty view entry
   R22  bd1024f, clean clone   all       sign-off  tile +34.5  0        +8.0     0          0       as R19 (DEFs      SIGNOFF PASS at all four; 20 of 20 steps;
                                                   top +99.2            +15.0                       byte-identical)   figures and record equal R19's
   R23  bd1024f, R22 build     tile,     release   as R19      0        as R19   0          0       as R19            --release SIGNOFF PASS at taree_sdm.vt,
                               tile.vt,                                                                               sdm_tile and sdm_tile.vt on R22's own build;
                               top.vt                                                                                 taree_sdm not run there
   R24  bd1024f, R22 build     top       release   as R19      0        as R19   0          0       as R19            --release SIGNOFF PASS, 32 checks; faults 7 of 7
   R25  37d5161, settings      top       route,    +67.7       0        +10.1    0          0       23,165 top        five hold trials, the fifth shown: own SRAM
        changed in a copy                slack     sign-off             sign-off                    cells, +38.1%     clock buffers, hold from global routes, no
                                                   +72.0                +8.3                                          padding; 1,081 hold cells (R22 3,544); not
                                                                                                                      in release 1.1; record R24
   R26  b6fd14b, clean clone   all       sign-off  tile +34.5  0        +8.0     0          0       as R22 (DEFs      SIGNOFF PASS at all four; 20 of 20 steps;
                                                   top +99.2            +15.0                       byte-identical)   hold settings off; figures, record as R22
   R27  4a79ebb, clean clone   all       sign-off  tile +34.5  0        +8.0     0          0       26,969 top cells  1.1.1: SIGNOFF PASS at all four; 19 of 20
                                                   top +88.9            +15.2                       (+59.8%), 4,948   steps (check-views failed on the check's own
                                                   top.vt               +15.2                       hold              fault); flat skew 5.7 ps; ir 1.12%
                                                   +10.9
   R28  6b8e88b, R27 build     all       own       as R27      0        as R27   n/a        n/a     as R27            the 16 own steps before the sign-off runs
                                         checks                                                                       pass, check-views included
   R29  6b8e88b, R27 build     top       release   as R27      0        as R27   0          0       as R27            --release SIGNOFF PASS, 32 checks; faults 7 of
                                                                                                                      7; DRC --seed 31 beside it, 191 new windows
   R30  6b8e88b, R27 build     top.vt    release   as R27      0        as R27   0          0       as R27            --release SIGNOFF PASS, 33 checks; faults 10
                                                                                                                      of 10; DRC --seed 32 beside it stopped for
                                                                                                                      memory
   ==== ====================== ========= ========= =========== ======== ======== ========== ======= ================= ============================================

DRC windows checked on the 1.1.1 layouts, each window once or more: the top
515 of 1,617 (31.8%, the default draw of R27 and ``--seed 31``, record R27),
the tile 78.8% (four draws, record R16, the same tile layout since 1.0). On
1.1's top layout twelve draws had covered 79.3%. No drawn window had a
violation.
