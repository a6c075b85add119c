r16: four receive faults mended in RTL
======================================

Four receive faults were left in the RTL of ``68118b9``: a symbol delivered
twice after an 8b/10b alignment ends with an odd hold, 8b/10b bursts never
deskewed because the two buffers' read starts added to the line skew, a
lane reset at Gen4 that left a hold past the stored words, and a receive
latency past the interface note's bounds at Gen3 and Gen4. Run r16 mends all
four in ``rtl/``. Each has a bench test that fails on ``68118b9`` and passes
now. Nothing of r16 is laid out.

Mends and their tests
---------------------

==== ================================ ======================= ================================ ==========================================
#    fault                            mend                    test                             on ``68118b9``
==== ================================ ======================= ================================ ==========================================
1    symbol twice after an odd hold   94ce10e                 ``resets``: held symbols at an   3 of 124 bursts deliver a symbol twice,
     at 8b/10b                                                electrical idle after a SKP set  first ``lane 1 ... 4a K 0 delivered
                                                              (Gen1 and Gen2)                  twice`` (cycle 177819, Gen1, 5-symbol
                                                                                               hold, SKP added on lane 1)
2    burst never deskewed at Gen1     6709e3b, 1ae06e8        ``resets``: deskew of bursts     28 of 104 Gen2 and 15 of 80 Gen1 bursts
     and Gen2                                                 that follow closely at Gen1 and  never align, first ``port 3 never aligned
                                                              Gen2                             in a Gen2 burst with lane 6 51.0 line
                                                                                               bits behind lane 7`` (cycle 25176)
3    lane reset at Gen4 past the      79bd2d7, 2c43c5a,       ``eq_errors``: random lane       4 of 125 resets lose the alignment with
     deskew depth                     71ca0a4                 resets in 128b/130b data         both lanes locked, for example at cycle
                                                                                               84868 after a hold of 8 words, and drop
                                                                                               10 words of the other lane
4    receive latency past the         79bd2d7, 2c43c5a        per-lane latency check in every  ``rates`` lane 6 at Gen3 70 cycles (cycle
     bounds                                                   run, and ``rates``: receive      22823), ``resets`` lane 4 at Gen4 45 (the
                                                              latency of a lane alone          SKP_END word of a lengthened set, cycle
                                                                                               18895), ``eq_errors`` lane 3 at Gen4 45
==== ================================ ======================= ================================ ==========================================

Fault 1. At 8b/10b a slot's symbols are chosen in four registered steps,
and the last step moves the lane's read position. A slot can fall in the
cycle of the previous slot's last step, and the kept-hold decisions of that
slot (drain slot, ``compress``, ``hold_clear``) read the position from
before the step. When the alignment ended while the last aligned words were
still removing or padding a SKP symbol, the step turned an even hold odd in
the cycle of the first drain slot, an empty word came between two real
ones, and the lane completed its last symbol with a copy. The decisions now
take the position after the step. A standalone testbench of ``lane_deskew``
(scratch, not committed) swept kept holds of 1 to 6 symbols over every grid
phase: 70 failing bursts of about 13,000 at Gen1 before, none after, none at
Gen2 either way. The bench stage needs the two lanes' words to reach the
deskew in different cycles, so it puts part of the line skew into the later
lane's word phase, and it sends the last SKP set one symbol longer on one
lane with the idle 14 or 15 words after it, at every recovered-clock cycle
of the word. The words chosen while aligned reach the pins up to 4 cycles
after the fall and can carry the SKP removed or added there, and the bench's
status check now accepts that (it accepted only the cycle after the fall).

Fault 2. Each buffer started reading when its own fill reached 16 on the
shared four-cycle slot, and an aligner that pairs its comma's symbol with
the next one writes a symbol later, so a 5-symbol line skew could reach the
deskew as 8 symbols. At 8b/10b reads now start when the first entry has
waited 15 words, the aligner marks each entry with the symbols its first
code waited, and the buffer gives the deskew its read delay (the age of an
entry when read, in half words, plus that wait), from the first entry of a
run and then one entry at a time. The deskew compares the marker distance
less the two delays' difference with the window of 7 symbols. A new lock's
first entry behind an earlier run is timed from the buffer's generation
flag, which now crosses to the core beside the write pointer (a new entry in
the sign-off crossings).

Faults 3 and 4. At 128b/130b a restarted buffer began reading at 10 entries
of its own view of the fill, about two entries above the fill that the SKP
choice holds, so after a lane reset the port aligned on the difference of
the two buffers' latencies and the next SKP set could pad past the stored
words. Reads now start at 8 entries, a SKP set within the first 12 entries
of a lock at Gen4 (11 at Gen3) passes unheld, and three register stages of
the 128b/130b write path are gone. The buffers' centres are unchanged, so
the SKP choice keeps its margin: in scratch runs of each lane alone with SKP
sets of 4 to 20 0xAA at 0 and +/-300 ppm, at least 3 entries at Gen3 and 5
at Gen4 were stored at every read. ``DESKEW_DEPTH`` stays 10.

The new receive timing moved three bench stages off the cases they were
written for. Their cases were chosen again, with no check relaxed: the ports
in step of ``eq_contention`` now reach the contended latency in 4 of 4
rounds, and the opposite SKP stage of ``eq_errors`` gives opposite
adjustments in all four cases with holds up to 8 words, so it now fails with
a deskew depth of 8 (19 errors in a scratch build with the
``deskew_depth_8`` patch) and passes at 10.

Receive latency, largest per lane without hold, in cycles:

===== ============ =========== =====
rate  ``68118b9``  r16         limit
===== ============ =========== =====
Gen1  n/a          203         216
Gen2  n/a          111         120
Gen3  70           58          64
Gen4  45           36          44
===== ============ =========== =====

The ``68118b9`` column is from the failing lines above; the r16 column from
the bench's per-lane figures on the repaired RTL (a scratch build with the
final check).

Function checks
---------------

All 12 bench runs pass on the repaired RTL with every new test but the
held symbols stage (``make sim`` at ``8d8d702``, 171.8 s), and the
``resets`` run passes with that stage and the bench's status window of 4
cycles after a fall (``cf789b3``). ``.ci/run`` was started on a clean clone
of this record's branch (``9721614``): at the partition, ``signoff run
--only lock,design,bench,coverage,mutants`` passed (lock not compared
outside the project; bench 17 of 17, coverage 4 of 4, mutants 2 of 2 in
2,438 s). At the top, design, bench (24 of 24), coverage and mutants (2,592 s)
passed, and the proof of the partition's mutant 8 passed. Mutants caught:
27 of 30 and 17 of 20 at the partition, 28 of 30 and 17 of 20 at the top.
Two survivors are new with r16: the constant 0 of the 128b/130b read delay
with bit 2 inverted (both lanes then add 4 to each side of the window
compare, which we take to cancel, by reasoning only), and the kept-hold
mask stuck at 0 for one stored word at the top (``held_mask`` with
``step_position``), which has no test yet. The others were survivors
before r16 (Known weaknesses, Mutants).
``make pcs_port-place THREADS=4``, the floorplan and scan-path checks and
the early sign-off of both levels (placement, constrained, exceptions, sdc)
pass on the repaired RTL. The placed partition reads -24.0 ps at SS before
the clock tree, on the transmit inputs (``mac_tx_elec_idle_<n>`` into
``tx_coder``), against -14.9 ps for ``68118b9`` at the same stage in the
flow trial below, which met timing at its finish. The bench's runs now take about 170 s in all, and
sign-off notes that runs over 40 s make its mutants and gate-level
simulation slow.

Flow trial on ``68118b9``
-------------------------

While the RTL was being mended, ``make signoff THREADS=8`` ran on the RTL
of ``68118b9`` to try the flow, at a lower priority than the simulations.
The partition went through its finish stage in about 1.7 hours (route 4,668
s): +28.7 ps setup at SS, +3.8 ps hold at FF, 35,359 cells at 51.9%, 0 DRC.
The top's global route read -1.0 ps setup at SS and +10.2 ps hold after
repair, and its detailed route was stopped after 73 minutes at 22 GB to free
memory for the simulations. These figures are not those of r16's RTL and no
sign-off ran on them.

What is open
------------

- r16 is not laid out, and no sign-off of a layout ran on it (Known
  weaknesses, Timing of the r16 receive changes).
- Sign-off's ``faults`` check has not run on r16. Five patches (``skp_hold_fill``,
  ``short_burst_waits``, ``underflow_after_drain``, ``window_8b_wide`` and
  ``release_keeps_steps``) were made again to apply to the new RTL; all
  eighteen apply. Two new faults were each seen to fail the bench in a
  build of their own: ``read_delay_ignored`` (45 errors in ``resets``, bursts
  that never align) and ``hold_before_step`` (a symbol delivered twice in
  three bursts). ``skp_hold_fill`` now fails ``eq_errors`` only through the
  opposite SKP stage's own checks (no set with opposite adjustments, deepest
  hold 6), not through an underflow, since the shorter write path. The
  others were not run. The early SKP set and the 128b/130b read start of 8
  have no sign-off fault.
- The weaknesses that the mends leave or that the work found are listed in
  the known weaknesses: bursts closer than the bench's loopback allows, the
  read delay between samples, an old symbol at a pair after a new lock, a
  reset of the held lane with line skew at Gen4, and the latency of words
  across a rate change.
