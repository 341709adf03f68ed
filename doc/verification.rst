Taree-SDM verification
======================

The reference model comes first. It implements the record formats, the
arithmetic and the block's behaviour at the level of lists and registers, bit
for bit, and the generators in ``tests/`` use it to write the expected alphas
of every case into ``tests/cases/``. Two self-checking testbenches were written
from the specification and the interface description, by engineers who did not
write the RTL. Both run in Verilator as the sign-off command runs them, each run
ending in BENCH PASS or BENCH FAIL.

Tile testbench
--------------

The tile bench plays the top's feeder. It answers each rise of ``rec_ready``
with the next bin so that the header arrives exactly ``FEED_DELAY`` unstalled
cycles later, and drives ``stall`` and ``rst_n``. Every run checks each alpha
against the model, the start flag, zero outputs when not valid, the latency of
26 cycles (27 for long bins) from the header's capture, the gapless schedule
and the cycle in which ``rec_ready`` rises. It also checks that ``rec_ready``
is low three cycles after each header, once the header holds the staging. In
every cycle in which ``rec_ready`` is low it offers random records, about half
of them marked valid, which the tile must ignore.

.. table::

   ===================== ==========================================================
   run                   what it adds
   ===================== ==========================================================
   ``basic``             hand-made bins on an idle tile, among them the long bin
                         with a backdrop and crossings in bank 0 only
   ``transitions``       21 bins back to back: 4 to 8, 8 to 4, 5 to 0, 0 to 5
   ``workload``          48 random polygon bins with random widths
   ``edges``             points, horizontal and vertical segments on centre lines,
                         crossings at x = 0, s8.4 corners, far lines at a coarse scale,
                         a long line at the projection clamp
   ``raw``               field values the host never sends: wrapped products,
                         saturated distances, every reciprocal exponent, dots
                         over 2^24 below the clamp, an unshifted projection,
                         far ends 241 to 256 pixels away
   ``stall``, two seeds  random stalls in about a third of the cycles
   ``stall_long``        long stalls on the request, the header and the last pixel
   ``reset``             16-cycle resets mid-bin, mid-burst and with stall high
   ``reset_random``,     random inputs from a random start, then reset
   two seeds
   ``idle``              bins sent late, so the tile goes idle and restarts
   ===================== ==========================================================

The twelve runs take about 2 s together.

Top testbench
-------------

The top bench drives the segment stream, the alpha receiver and the
AXI4-Lite master, and checks every lane against the model. It checks the port
latency of every bin that reaches an idle tile against ``PORT_LATENCY`` (53 to
56 cycles by column), the cadence of back-to-back bins, the counters, and that
``tdata`` holds while a beat waits.

.. table::

   ===================================== =====================================================
   run                                   what it adds
   ===================================== =====================================================
   ``workload``                          32 short bins a tile with ``tready`` high, prints
                                         ``FIGURE gpixels_per_s``
   ``registers``                         reset values, WSTRB, SLVERR, a write and a read
                                         together, widths written while their layer is queued,
                                         ``TILE_ENABLE`` and ``cfg_rst_n`` mid-traffic, writes
                                         one address bit away from ``CONTROL`` while the
                                         counters run
   ``bursts``                            a list at every offset of a read burst, also with one
                                         enabled tile; ``tready`` falling and rising in each
                                         cycle of a burst, and header-only lists at every
                                         offset of buffer 7's burst
   ``transitions``                       8 to 4, 4 to 8, 5 to 0, 0 to 5, latency per column,
                                         and lines that reach the high and low columns of
                                         every unit's projection product, lines 24 to 32
                                         pixels off at the widest feather, a segment with
                                         ``recip_e`` 0 and a near tie in the min tree, in
                                         every unit of every tile
   ``malformed``                         malformed lists, fragments, ``rst_n`` at every beat
                                         position of a list
   ``backpressure``, two seeds           random ``tready``, a receiver that waits for
                                         ``tvalid``
   ``resets``                            each reset alone and both, at minimum length, from a
                                         random start, with ``tready`` low
   ``access_resets``                     each reset in each cycle of an AXI4-Lite transfer,
                                         including a width write with the divider running
   ``withdrawn``                         ``cfg_rst_n`` 1, 2 or 3 ``clk`` cycles after an
                                         access is presented, up to the cycle before its
                                         handshake edge, the master dropping its valids and
                                         keeping or changing its buses: writes to a width,
                                         ``TILE_ENABLE`` and ``CONTROL``, writes with only
                                         ``AWVALID`` or ``WVALID`` up, reads, a write and a
                                         read together; no response, and every register
                                         read back unchanged after each
   ===================================== =====================================================

The ten runs take about 15 s together, and the workload gives 8.464
Gpixel/s.

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants over the RTL. The
tile reaches 100% of lines and of branches, and its benches catch 29 of 30
mutants over all modules and 20 of 20 in control logic. Only raw fields that
put a segment over 256 pixels from every pixel reach the distance saturation
in the segment unit, as the fillers of the far-end bins in ``raw`` do. The
mutant that survives removes the reset of the sequencer's issue counter. The counter is reloaded at
every bin start before anything reads it, so no input sequence shows the
mutant at the ports, and a proof on the sequencer agrees.

The top reaches 100% of lines and 99.6% of branches. Its benches catch 28 of 30
mutants over all modules and 17 of 20 in control logic. Five survive, and none
can reach the top's ports. The table also keeps a unit's issue stuck high,
which survived earlier runs of this draw. The sign-off command sets it aside
by its rule for reads that no output uses, as at both top configurations in
R27, but counted it as a survivor in the closed top's runs of R19 and R22
(16 of 20 in control logic, on the same bench), while their recovered top's
runs set it aside.

.. table::

   ============================================ ================================================
   mutant                                       why no port shows it
   ============================================ ================================================
   a distance-square partial product at bits    the offset is then at least 64 px, and every
   4 and 14 (tile 6)                            scale the top can bind (512 and up) already
                                                saturates alpha there; the tile bench catches
                                                the same kind at a scale of 256
   a partial product at bits 5 and 16 (tile 7)  needs d2 of at least 2^32 + 2^22, which the
                                                unit clamps to 2^32 - 1 either way
   ``~busy`` stuck in the sequencer's bin       needs staging full while busy before the last
   start (tile 3)                               issue, which the feeder's timing never allows
   a reset value of a unit's bank toggle        ``bank`` is read only while busy, and every
                                                bin start clears it first
   a unit's issue stuck high                    extra pixel steps fall in drain cycles that the
                                                valid pipeline marks empty, and the next load
                                                clears the counter
   feeder 7's gate not forced open in reset     its column's stall register clears one cycle
                                                into reset, so the gate opens for the other 15
   ============================================ ================================================

Other draws
~~~~~~~~~~~

A default run checks a sample, so two more draws of the tile's mutants and
DRC windows were run with ``--seed 11`` and ``--seed 12`` (``--only
drc,mutants``). Both passed, DRC on other windows included. Seed 11 left six
survivors. One, a scale-product bit that matters only at distances of 128
pixels and more, is now caught by ten bins added to the ``edges`` case
(``tests/gen_tile_cases.py``), which send the tile scales below 256. The
other five cannot reach the tile's ports:

.. table::

   ============================================ ================================================
   mutant (tile, seed 11)                       why no port shows it
   ============================================ ================================================
   unit 1's pixel counter without reset         it steps and is read only in issue cycles,
                                                which need busy; reset clears busy, and the
                                                load at every bin start clears the counter
   unit 0's bank toggle flips where it should   with no issue, load or reset the unit's clock
   hold                                         runs only while the pipeline drains, and the
                                                next load clears bank before any issue
   unit 0's long-bin flag reloaded at every     the staged count changes only at the edge
   unit clock                                   before its bin starts, so the flag holds the
                                                load's value; only a header sooner than
                                                ``FEED_DELAY`` after ``rec_ready`` shows it
   unit 1's bank toggle reset to 1              after reset the unit's clock is off until the
                                                next load, which clears bank
   unit 3's bank-1 stepping registers loaded    a short bin never selects bank 1, and every
   at every bin start                           long bin loads them at its own start
   ============================================ ================================================

Seed 12 left three survivors. Two are now caught. A stuck-at-0 partial
product of unit 0's projection multiplier (``rows[160]``, dot bit 20 times
``recip_m`` bit 14) is caught by eight more ``edges`` bins, which put a
69-pixel line in each slot. Every pixel then projects near the end of the
line, where the product lies close to the clamp with both bits set. An
inverted constant in the sequencer's ``ready_next`` keeps ``rec_ready`` high
for two more cycles after each header, and the new check on its fall catches
it in every run. The third cannot reach the tile's ports:

.. table::

   ============================================ ================================================
   mutant (tile, seed 12)                       why no port shows it
   ============================================ ================================================
   unit 2's bank toggle set to 1 where it       with no issue, load or reset the unit's clock
   should hold                                  runs only while the pipeline drains, and the
                                                slots it computes then are marked empty; every
                                                issue follows a load, which clears bank first
   ============================================ ================================================

The sign-off's own proof reports a difference at frame 4, sooner than a record
at the pins can reach ``alpha_value``, so it does not come from a sequence at
the tile's ports. Twelve more seeds of ``stall``, ``stall_long``, ``idle`` and
``reset_random`` pass with the mutant on.

The added bins came after the whole run R13, so that run's tile bench is the
one without them. The whole run R14 has them all. ``signoff run signoff/sdm_tile.toml --only
lock,design,bench,coverage,mutants`` with the new bins passed (100% of lines,
99.1% of branches, 29 of 30 and 20 of 20 mutants), and the seed-11 draw then
catches the scale mutant. With the seed-12 bins and the ``rec_ready`` check
as well, the same run gives the same figures. The seed-11 draw then catches 29
of 30 and 17 of 20, and its survivors are four of the five in the table above
(the proof now finds unit 3's bank-1 load equivalent). The seed-12 draw
catches 30 of 30 and 19 of 20.

Three more draws of the recovered tile's mutants, with ``--seed 21``, ``22``
and ``23`` (``signoff/sdm_tile.vt.toml --only mutants``), passed their bars and
left seven survivors between them. Four are now caught.

Three of them sit in the arithmetic and show only under raw fields. In unit
3's projection product, a full adder in column 25 loses the first term of its
carry, which takes 2^26 off ``dot*recip_m`` when bit 24 of ``dot`` and bit 1
of ``recip_m`` are set and bit 23 of ``dot`` and bit 2 of ``recip_m`` are not
both set. A host dot that large always lies beyond the clamp, so we send
dot0 just over 2^24 with ``recip_m`` 3 and ``recip_e`` 12, which puts t near
0.47. The mutant drops t to 0 and changes every alpha of the bin.

A half adder at the last level of the same product loses its carry into column
3 when bits 1 and 2 of ``dot`` and bits 0 and 1 of ``recip_m`` are set, which
takes 8 off the product. Only a short exponent lets that reach t, and with the
host's geometry it moves the point by less than half a step along the line,
where the distance hardly changes. We send ``recip_e`` 0 and ``recip_m`` 3 on
a 128-pixel diagonal instead. t is then in range only on the anti-diagonal
px + py = 15, whose pixels lie 7 pixels along the line from their point, and
the mutant moves each of its 16 alphas by one or two steps.

In unit 1's distance square, a carry into column 22 loses a term, which takes
2^22 off d2. That happens only for some values of ey between 218 and 256
pixels, among them 0xf0f0 to 0xfff0 in steps of 0x100 (in 1/256 pixel). No
host segment is that far from every pixel of a bin, so we hold t at the clamp
and put the far end 241 pixels above row 0, which gives exactly those values,
with a scale of 60 that keeps the alphas off the end stops. About 40 alphas
of the bin then move by one step. The usual far point would win the minimum
here, so the slots ahead hold the same line 16 pixels further up, whose d2
saturates. ``raw`` sends each of the three in every slot, 24 bins in all.

The fourth takes ``rec_ready`` out of ``rec_valid & rec_ready`` in the
sequencer, so the tile takes a record offered while ``rec_ready`` is low. The
input register then still holds the last header, and the tile stages it a
second time. The top never offers a record then, but the specification lets
the tile take records only while ``rec_ready`` is high, and the bench now holds
it to that in every run.

The other three cannot reach the tile's ports:

.. table::

   ============================================ ================================================
   mutant (tile, seeds 21 to 23)                why no port shows it
   ============================================ ================================================
   unit 3's pixel counter, bit 2 inverted where with no issue, load or reset the unit's clock
   it should hold (seed 21)                     runs only while the pipeline drains, and the
                                                slots it computes then are marked empty. Every
                                                issue follows a load, which clears the counter
   unit 2's bank-1 staging gate clocked on the  the register that holds segment 6 then loads
   inverted clock (seed 22)                     half a cycle early, at the falling edge, the
                                                record and enable that it would take at the
                                                next rising edge. Only a bin start reads it,
                                                and segment 6 is written at least 8 cycles
                                                before its own bin starts and over 240 after
                                                the one before
   unit 1's long-bin flag reloaded at every     as for unit 0's flag in seed 11, the staged
   unit clock (seed 23)                         count changes only at the edge before its bin
                                                starts
   ============================================ ================================================

Each of the three passes 120 runs with the mutant on: ``basic``,
``transitions``, ``workload``, ``edges``, ``raw``, ``stall``, ``stall_long``,
``reset``, ``reset_random`` and ``idle``, each with seeds 1 to 12.

.. table::

   ============== ======================== ======================== ==============
   draw           caught before            caught now               survivors now
                  (all, control)           (all, control)
   ============== ======================== ======================== ==============
   seed 21        28 of 30, 19 of 20       29 of 30, 20 of 20       17
   seed 22        29 of 30, 20 of 20       29 of 30, 20 of 20       9
   seed 23        28 of 30, 19 of 20       30 of 30, 19 of 20       94
   default        29 of 30, 20 of 20       29 of 30, 20 of 20       25
   ============== ======================== ======================== ==============

Survivor 25 of the default draw is the issue counter's reset, argued above.
``make function-tile`` with the new bins and the check passed, with 100% of
lines and of branches (99.1% before), and its twelve runs took 1.7 s together.

The top's mutants were drawn a second time with ``--seed 11`` (``--only
drc,mutants``). The draw passed its bars and left six survivors, of which
three are now caught.

Two sit in tile 1's projection product. A stuck-at-0 carry in column 34 of
unit 0 takes 2^34 off ``dot*recip_m``. The bits that feed it are set only
when ``dot`` is 2^19 or more, so only a long line that starts far outside the
bin and passes near the pixel shows it, and no random list in that unit did.
A carry input stuck at 1 in column 14 of unit 3 adds 2^14. With the host's
reciprocal of any line longer than half a pixel, that moves the offsets by
less than one step of 1/256 pixel, so it shows only where a floor happens to
flip. Two such long lines and two lists with raw reciprocal fields
(``recip_e`` of 1 and 2) now go to every tile in every unit's slot at the end
of ``transitions``, with a 64-pixel feather. The long lines change up to 208
alphas of a bin under the first mutant, and the raw ones up to 52 alphas of a
bin, by a few steps, under the second.

The third is buffer 7's reservation left out of the loader's ``tile_ok``,
which lets the loader take a header for a buffer in a read burst. A list
with segments still waits, because every segment beat checks the
reservation. A header-only list, though, is written in its closing cycle and
lands inside the burst, where the RAM's one port takes the read address and
the header is written over the word being read. ``bursts`` now sends
header-only lists, each with its own backdrop, to buffer 7 at every offset of
its burst, and the lost header gives a bin of wrong alphas.

The other three cannot reach the top's ports:

.. table::

   ============================================ ================================================
   mutant (top, seed 11)                        why no port shows it
   ============================================ ================================================
   bit 28 of ``MALFORMED_LISTS`` stuck at 0     the counter only counts up from reset or a
                                                clear, and every malformed list or fragment
                                                ends with ``tlast`` and a cycle of low
                                                ``tready``. Bit 28 first rises after 2^28 of
                                                them, over 5*10^8 cycles or more than ten
                                                hours of simulation
   tile 6's ``root_valid`` without reset        ``rst_n`` lasts 16 cycles at least, and the
                                                tile's reset register as long. The root clock
                                                is open in reset, ``combined_valid`` clears at
                                                the first edge, and the eight stages hold only
                                                zeros by the ninth. The scale load it allows in
                                                reset is redone at the first pixel of every bin
   tile 4's ``staging_full`` cleared while      it differs only while a staged header waits for
   ``bin_start`` is low                         a busy tile before the last issue, which the
                                                feeder's timing never allows (as for tile 3's
                                                ``~busy`` above). The extra cycle that it keeps
                                                after a bin start changes nothing, since
                                                ``busy`` is then set and the count is 0
   ============================================ ================================================

Monitors added to a scratch copy of the RTL, in all nine runs, saw no staged
header wait while its tile was busy and no tile reset shorter than nine
cycles after the first reset.

With the new lists the seed-11 draw catches 29 of 30 mutants and 18 of 20 in
control logic, where it caught 26 of 30 and 18 of 20 before, and its
survivors are the three in the table. ``signoff run signoff/taree_sdm.toml
--only design,bench,coverage,mutants`` gives the default draw's figures above.
These lists came after the whole run R14, whose top bench is the one before
them; the two runs above are their record.

Six more draws of the recovered top's mutants were run with ``--seed 21`` to
``26`` (``signoff/taree_sdm.vt.toml --only mutants``). All passed their bars
and left 27 survivors between them, of which six are now caught.

Five sit in the tiles' datapath. In tile 0's unit 2 (seed 21), a full
adder of the distance square loses the term ``inputs[2] & (inputs[0] |
inputs[1])`` of its carry into column 18, which takes 2^18 off d2. Its three
inputs are the carries out of column 16, which ex alone sets. Below 32 pixels
two of them are set only when ex has bits 3, 4, 11 and 12 and two of the bit
pairs (5, 10), (6, 9) and (7, 8). The offset is then at least 28 pixels, where
only the widest feather leaves alpha a slope, and its fractional bits come
only from a line at an angle. Two steep lines 24 to 32 pixels left of the bin,
at a width of 2047 (scale 512), now change 11 and 9 alphas of their bin under
the mutant. The same lines catch a partial product of magnitude bits 10 and
12 stuck at 0 in tile 7's unit 2 (seed 24). It takes 2^23 off d2 from 20
pixels out, where none of the random lists in that unit came close enough at
a wide feather.

In tile 3's unit 1, a carry of the projection product into column 5 is stuck
at 1 (seed 22), and bit 5 of the product's registered sum row is stuck at 0
(seed 23). Either moves ``dot*recip_m`` by 32. The host's exponent is 9 or
more for any line of a pixel or longer, so t hardly ever moves. We send a
horizontal segment with ``recip_m`` 1 and ``recip_e`` 0 instead, so that t is
dot itself and stays in range over about 12 pixels of each row, at a width of
256 (scale 4096). The two mutants then change 89 and 43 alphas of the bin, and
in the model the same segment also shows a stuck carry into column 4 or 8.
Both kinds go to every tile in every unit's slot at the end of
``transitions``.

In tile 6's min tree (seed 25), bit 2 of the second pair's d2 is stuck at 1
in its compare, so a pair that is 1 to 4 below the first loses when its bit 2
is clear. That changes the root only where the two lie on either side of a
square. Two more raw horizontal segments give d2 of 4356 (ex 66) and 4352 (ex
16, ey 64) at pixel (0, 0), roots 66 and 65. ``transitions`` sends them in
units 0 or 1 and 2 or 3 of every tile at a width of 16 (scale 65535), and the
mutant moves that pixel's alpha from 155 to 151.

The sixth (seed 23) drops bit 5 from the compare with ``CONTROL`` in the
counter clear, so an all-ones write to 0x080 clears the counters too.
``registers`` wrote the unmapped addresses only right after reset, with the
counters at zero. It now writes all ones to 0x004, 0x010, 0x020, 0x080,
0x100, 0x200, 0x400 and 0x800 (one address bit away from ``CONTROL``,
without the enable and width registers) after traffic, and reads the counters
back.

The other 21 cannot reach the top's ports:

.. table::

   ============================================ ================================================
   mutant (top, seeds 21 to 26)                 why no port shows it
   ============================================ ================================================
   tile 7's distance-square partial product of  bit 15 puts the offset at 128 pixels or more,
   magnitude bits 10 and 15, bit 10 inverted    and the mutant moves d2 by 2^26 only, so dist
   (seed 21)                                    stays over 121 pixels. Every scale the top can
                                                bind (512 and up) saturates alpha beyond 64
                                                pixels
   tile 4's tree gate not forced open in reset  the gate's enable is the OR of the valid bits
   (seed 21)                                    that the reset clears. The stall register
                                                clears one cycle into the tile's reset, and
                                                from then on any valid bit still set opens the
                                                gate until reset clears it. The stage's other
                                                registers are read only behind a valid slot
   write stage 1 takes beats for column 0       its register also loads those beats, but
   (seed 22)                                    column 1's buffers take only their own tile's
                                                beats, and stage 2 only those for columns 2
                                                and 3
   the divider's ``bit_index`` with bit 2       the count starts at 11 and steps as (x - 1) xor
   inverted at its register's input (seed 22)   4: 11, 14, 9, 12, 15, 10, 13, 8, 3, 6, 1, 4, 7,
                                                2, 5, 0. That is still 16 busy cycles ending
                                                at 0, so every quotient bit and the saturation
                                                come out as before. Nothing reads the count
                                                while idle
   tile 6's issue stuck high in unit 3's pixel  as for a unit's issue stuck high above
   counter (seed 22)
   feeder 1's gate not forced open in reset     as for feeder 7's gate above
   (seed 23)
   tile 6's ``staging_full`` cleared while      as for tile 4's in seed 11
   ``bin_start`` is low (seed 23)
   tile 4 unit 2's staging writes without       ``next_segment`` steps down once for each
   ``in_valid & ~in_header & ~stall``           record taken and returns to 7 with every
   (seed 23)                                    header, so it names segment 2 or 6 only in the
                                                cycle that segment's record sits in the input
                                                register. A stalled cycle loads the same record
                                                again, since the input register is frozen too
   tile 4's square root, bit 5 of the remainder bit 5 needs a remainder of 32 or more after
   after six root bits stuck at 0 (seed 24)     six root bits, so those bits are 16 or more and
                                                the root is at least 16384 (64 pixels) with or
                                                without the mutant. Alpha is saturated there
   the stall tree's reset left out (seed 24)    the column's stall register then takes the
                                                collector's last request at the first edge of
                                                the reset and clears at the next. The tiles
                                                and feeders of the column are in reset from
                                                that first edge, with their gates forced open,
                                                and ignore the stall
   tile 0's ``root_valid`` without reset        as for tile 6's in seed 11
   (seed 24)
   tile 7's bin start on ``staging_full``       as for tile 3's ``~busy`` above
   alone (seed 24)
   tile 1 unit 2's staging writes without       every burst sends eight records ahead of its
   ``~in_header`` (seed 24)                     header, so ``next_segment`` is back at 7 when
                                                the header arrives and never names segment 2
                                                or 6 then
   tile 2's square root, bit 15 of the root     the root has bit 15 only from 128 pixels out,
   left out of stage 6's subtraction (seed 25)  and the mutant changes only the bits below it,
                                                so alpha stays saturated
   tile 1 unit 2's distance-square carry into   below 64 pixels only bits 6 to 13 of ex and ey
   column 24 at level 4, its OR term stuck at   reach this adder. Of their 65536 patterns, run
   1 (seed 25)                                  through a copy of the adder tree, the 36 that
                                                change the carry all put the offset at 76.9
                                                pixels or more, where alpha is saturated
   ``shade_valid`` without reset in tiles 1     as for tile 6's ``root_valid`` in seed 11. Zeros
   and 5 (seed 25)                              from the reset ``root_valid`` fill the five
                                                stages within the tile's reset, and the alpha
                                                clock is open through it
   tile 4's issue counter without reset         as for the tile's own survivor above. The
   (seed 25)                                    counter is read only while busy, and every bin
                                                start clears it
   feeder 2 takes ``ready_q`` where it should   the two differ only in the first cycle after a
   take ``ready_previous`` (seed 26)            stall, when the sequencer has resumed and the
                                                tile has not, and only if ``rec_ready`` moved
                                                just before the freeze. A rise seen a cycle
                                                early starts the burst a cycle early. Apart
                                                from the one after a reset, when nothing can
                                                stall, a rise comes ``READY_LEAD`` issue cycles
                                                before a bin ends, so the header then waits one
                                                cycle in staging for the last issue. A fall
                                                follows a header, when the feeder is not armed
   write stage 2 compares ``{in_tile[1], 0}``   ``in_tile[1:0] >= 2`` is ``in_tile[1]`` alone,
   with 2 (seed 26)                             so the logic is unchanged
   bit 7 of ``S*1023`` stuck at 0 in tile 2's   adding 2048 leaves bits 10 to 0 alone, so
   alpha rounding (seed 26)                     clearing a set bit 7 takes 128 from bits that
                                                hold at least 128, and nothing borrows into
                                                bit 11 or above. The shift by 12 drops it
   ============================================ ================================================

Each of the 21 passes 13 more runs with the mutant on: ``backpressure`` with
seeds 3 to 6, ``resets`` with three more simulator seeds, ``access_resets``
and ``malformed`` with one each, and ``bursts``, ``registers``,
``transitions`` and ``workload``. These runs use the bench that each draw
compiled with its mutants, as do the checks that the six new stimuli catch
their mutants. The seed-21 and seed-23 draws were also run again in full with
the new lists.

.. table::

   ========= ======================== ======================== ===================
   draw      caught before            caught now               survivors now
             (all, control)           (all, control)
   ========= ======================== ======================== ===================
   seed 21   28 of 30, 19 of 20       29 of 30, 19 of 20       4, 107
   seed 22   27 of 30, 19 of 20       28 of 30, 19 of 20       14, 15, 107
   seed 23   28 of 30, 17 of 20       30 of 30, 17 of 20       91, 104, 109
   seed 24   27 of 30, 17 of 20       28 of 30, 17 of 20       12, 18, 100, 103,
                                                               106
   seed 25   27 of 30, 17 of 20       28 of 30, 17 of 20       10, 25, 99, 103,
                                                               105
   seed 26   27 of 30, 20 of 20       27 of 30, 20 of 20       10, 12, 14
   default   28 of 30, 17 of 20       28 of 30, 17 of 20       3, 26, 94, 104, 110
   ========= ======================== ======================== ===================

The default draw's survivors are the five in the first table above. With
the new lists ``make function-top`` passed its design and bench checks, and
the default draw gave the figures in the table.

Own checks
----------

These cover what the sign-off command does not measure. Each with a fault
target was seen to fail on that target's bad input, and the target keeps the
test. The model's self-test and the cell counts have no fault target.

.. table::

   ============================== ================================================= ===============================
   target                         what it checks                                    fault target and the fault
   ============================== ================================================= ===============================
   ``model-test``                 the model against hand-worked cases               none
   ``check-floorplan-tile``,      die ratio to one site, utilization on the core,   ``check-floorplan-fault`` (a
   ``check-floorplan-top``        keep-out, tile rows and channels, each buffer     pin on the wrong edge),
                                  against its feeder's placed side, pin sides,      ``-fault-sram`` (a mirrored
                                  routing layers, scan chains through inverter      buffer), ``-fault-die`` (a die
                                  pairs                                             two sites wide),
                                                                                    ``-fault-scan`` (two broken
                                                                                    links through inverter pairs)
   ``check-vt-tile``,             SLVT at most 35% of cells                         ``check-vt-recovered-fault``
   ``check-vt-top``
   ``check-vt-recovered``         after recovery, SLVT at most 35% and RVT at least ``check-vt-recovered-fault``
                                  30% at both levels                                (every RVT cell made SLVT)
   ``vt-leakage``                 TT leakage before and after recovery, per level   ``vt-leakage-fault`` (stages
                                  and for the block; fails if a level rises         swapped)
   ``check-cells``                cell counts against the estimates and ceilings    none
   ``check-scan``                 a shift through every chain of the routed tile    ``check-scan-fault``
                                  and the flat top
   ``check-four-state``           no control output unknown after reset, on the     ``check-four-state-fault``
                                  RTL and the routed netlist
   ``check-flat-timing``,         flat setup and hold across the tiles, clk to      ``check-flat-timing-fault``
   ``check-flat-timing-vt``       cfg_clk skew at the crossing registers, each      (a tile's clock made late),
                                  tile port group's outside share against the       ``check-flat-budget-fault``
                                  tile's budget, hold inside the tiles flat         (the alphas' budget cut to
                                  against alone; on 6_final and on the recovered    350 ps)
                                  netlists
   ``check-port-skew``            clock arrival at the port registers               ``check-port-skew-fault``
   ``equiv-tile``, ``equiv-top``  the placed or final netlist against the RTL,      ``equiv-tile-fault`` (one gate
                                  with ``scan_en`` low                              swapped)
   ``check-views``                the hand-off LEF against the GDS, the Liberty     ``check-views-fault``: a pin
                                  models against flat timing at every port (4 ps),  moved to M5, 10 ps of setup
                                  the written SDC against the committed one, and    added, a budget raised by
                                  the ScanDEF chains by the scan shift simulation   10 ps, two flops exchanged
   ============================== ================================================= ===============================
