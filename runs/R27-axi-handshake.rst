R27 to R30: the AXI4-Lite handshake fix, the top laid out again, and release 1.1.1
==================================================================================

The AXI4-Lite slave raised ``AWREADY`` and ``WREADY`` in answer to both valids
and, in the next state, raised the core request and captured address, data
and strobes without sampling the valids at that edge, the handshake edge. The
same held for a read. A master whose reset withdrew its valids in that cycle
still had its access performed, with whatever its buses then carried: with
the buses changed to 0x06C, 0x7CE and 0xF, ``FEATHER_WIDTH[11]`` took the
width, a write to ``CONTROL`` could clear the counters, and ``TILE_ENABLE``
could go to 0. The slave sees ``cfg_rst_n`` only through its input register
and tree, three edges late, so the access reached the core.

Commit 45a081e takes an access only when its valids are still high at the
handshake edge, and goes back to idle otherwise. The top testbench's new run
``withdrawn`` (commit 4a79ebb) brings ``cfg_rst_n`` 1, 2 or 3 ``clk`` cycles
after an access is presented, the master dropping its valids and either
keeping or changing its buses, and reads every register back. On the slave
before the fix it fails in every case where the readys were up (28 of 54),
and ``access_resets`` fails twice, since that run had allowed a ready seen
after the reset as a taken access. On the fixed slave all ten runs pass.

The commits named in this record are those of the main line. The message of
commit 45a081e was reworded after these runs, which renamed it and every
later commit without changing their trees, so R27 to R30 ran on exactly
these sources.

No ECO was made: the top was laid out again from synthesis with release
1.1's settings (the hold trials' settings off), and the tile was rebuilt
unchanged. Synthesis gives the top 16,882 cells, 112 more than 1.1.

R27: whole run at 4a79ebb
-------------------------

``make signoff RECORD=--record SIGNOFF_CORES=12`` on a clean clone of
4a79ebb with an empty ``build/`` (8,144 s). Lines from the log:

.. code-block:: text

   PASS leakage sdm_tile     19.715 to 9.556 uW (51.5% recovered)
   PASS leakage taree_sdm    9.244 to 4.403 uW (52.4% recovered)
   PASS cells_taree_sdm      22022 (1.30 of 17000 planned)   <= 34000
   func_SS   2766  0  499.4  502.3  -5.7   (crossing skew)
   func_FF   2766  0  275.3  286.4  13.2
   PASS current density: worst M5 0.70 (at most 1.11), M6 0.77 (at most 1.35), M7 1.21, M8 0.87, M9 1.10, pad exit 1.10 mA/um (at most 1.28)
   FAIL m_axis_alpha_tdata[9] early clk: model 658.89 ps, flat 665.23 ps, difference -6.34 ps
   FAIL s_axis_seg_tvalid hold clk: model 208.39 ps, flat 204.20 ps, difference +4.19 ps
   === check-views FAILED
   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   figures: ... power_mw=204.85 period_ns=0.943 setup_slack_ns=0.088902 hold_slack_ns=0.015183 ...
   SIGNOFF PASS taree_sdm: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS sdm_tile.vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   figures: ... power_mw=203.67 period_ns=0.943 setup_slack_ns=0.010858 hold_slack_ns=0.015183 ... own_leakage_mw=0.0051631
   SIGNOFF PASS taree_sdm.vt: 32 passed; not applicable: antenna, record
   19 passed, 1 failed

The tile's figures equal release 1.1's (setup +34.5 ps, hold +8.0 ps,
recovered +11.2 ps). The top's mutants leave the same five survivors as
1.1's runs (two partial products in tiles 6 and 7, ``~busy`` in a tile's
sequencer, a segment unit's reset constant, a feeder's clock-gate enable) and
set control mutant 107 aside.

The Liberty view check
~~~~~~~~~~~~~~~~~~~~~~

``check-views`` failed on the top's models, with two causes in the check and
none in the models:

- The flat side loaded the SS and FF libraries in one session, so each cell
  kept its arcs from the SS views, and at FF lost the arcs that only the FF
  views have. ``XOR2x1``'s non-unate arc from B to Y took 7.49 ps in the
  model's session and in a flat session with FF alone, 16.53 ps with both
  loaded (``u_loader._3380_``, on the path from ``s_axis_seg_tvalid`` to
  ``u_loader.allocated[7][3]``).
- Each port kept the time of its least-slack path. For an output, the port
  budget's reference pin shares more clock path with some launching
  registers than with others. The least-slack path to
  ``m_axis_alpha_tdata[9]`` starts at ``u_collector.queue[0][9]`` (665.22 ps,
  45.95 ps of pessimism removed), while ``queue[1][9]`` arrives at 659.40 ps
  (53.61 ps removed). The model carries no such credit and gives 658.89 ps.

Commit 6b8e88b loads only the measured corner's libraries on the flat side
and keeps each output's extreme time over all its paths. On R27's hand-off
views the check then passes at both corners, largest difference +1.20 ps at
SS and +0.68 ps at FF, and its fault still fails (``FAIL s_axis_seg_tvalid
setup clk: model 874.87 ps, flat 884.87 ps, difference -10.00 ps``). The flat
timing and port skew checks still load both corners in one session. On
R27's recovered netlists their worst FF hold is 8.06 ps either way, which
was read in a session with FF alone.

R28: the own checks at 6b8e88b
------------------------------

R27's clone moved to 6b8e88b, with its build, and ran the 16 own steps that
``make signoff`` runs before the sign-off runs. All passed. The Liberty view
check read:

.. code-block:: text

   liberty taree_sdm_SS: passed   largest difference +1.20 ps at m_axis_alpha_tdata[48] late (clk)
   liberty sdm_tile_SS: passed    largest difference +0.51 ps at scan_out[0] late (clk)
   liberty taree_sdm_FF: passed   largest difference +0.68 ps at m_axis_alpha_tdata[55] late (clk)
   liberty sdm_tile_FF: passed    largest difference +0.24 ps at alpha_value[1] late (clk)

A dry run of ``.ci/run`` from a fresh clone of 6b8e88b with an empty
``HOME`` ran beside R28 for its first ten minutes: 15 of 15 steps passed in
1,178 s, with the top's coverage in its own lane (ended at 572 s) and the
top's mutants last (1,147 s). With coverage inside the top's mutant run
instead, a dry run at 45a081e had taken 1,287 s, with other work beside it.

R29 and R30: release runs on R27's build
----------------------------------------

Both in R27's clone at 6b8e88b, one after the other, each with one
``--seed`` DRC draw of the top at ``-j 3`` beside it.

.. code-block:: text

   R29  signoff run signoff/taree_sdm.toml --release -j 12 (3,815 s)
   PASS  faults       7 of 7 items passed, 122 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS taree_sdm: 32 passed; not applicable: frozen, antenna
   R30  signoff run signoff/taree_sdm.vt.toml --release -j 12 (3,419 s)
   PASS  faults       10 of 10 items passed, 101 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS taree_sdm.vt: 33 passed; not applicable: antenna

Before and after
----------------

.. table::

   ===================================== ================= =================
   figure                                R22 (release 1.1) R27 (1.1.1)
   ===================================== ================= =================
   top setup at SS, sign-off             +99.2 ps          +88.9 ps
   top hold, sign-off                    +15.0 ps          +15.2 ps
   recovered top setup, sign-off         +11.2 ps          +10.9 ps
   top cells, synthesized                16,770            16,882
   top cells, routed                     25,776 (+53.7%)   26,969 (+59.8%)
   of them hold cells                    3,544             4,948
   hold cells estimated as needed        1,612             1,926
   crossing skew, SS and FF              21.0, 17.0 ps     5.7, 13.2 ps
   IR drop, VSS                          1.12%             1.12%
   power on the workload                 204.8 mW          204.9 mW
   top leakage at TT, closed to          7.0 to 4.6 uW     9.2 to 4.4 uW
   recovered
   ===================================== ================= =================

The new layout keeps 1,404 more hold cells than 1.1's for the same settings
and a 112-cell change in synthesis, most of them on the SRAMs' ``wd_in``
(2,071, against 1,613) and the stream inputs. That is the flow's known
weakness at the SRAM clock taps (record R24), not a change in its cause.

Not run or not checked
----------------------

- DRC windows: the default draw (R27, R29 and R30 draw the same 324
  windows) and ``--seed 31`` (3,540 s at ``-j 3``, beside R29) cover 515 of
  the top's 1,617 windows (31.8%), with no violation. ``--seed 32`` beside
  R30 was stopped when the machine's available memory fell to 2 GB, to keep
  R30 alive. ``runs/drc_windows_taree_sdm.csv`` now lists the draws on this
  layout.
- The hold trials' settings were not taken, as the release keeps 1.1's.
- ``--release`` was not run at ``sdm_tile`` and ``sdm_tile.vt`` on R27's
  build. The tile's figures equal 1.1's, whose release runs passed in R23.
- Tile DRC draws were not repeated (the tile's layout and figures are
  unchanged).
