Seed regression and the partition's surviving mutants
=====================================================

The partition's sign-off run of r09 passed its mutant check at 26 of 30
with four survivors: 8 in ``lane_handover``, 10 in ``port_power``, 21 in
``rx_aligner`` and 28 in ``lane_deskew``. We proved mutant 8 equivalent,
added two bench stages that catch 10 and 21, and traced 28 to a condition
that the port never produces. The RTL did not change. A seed regression
(``make regress``) now runs the sign-off bench list on seeds 1 to 20.

Seed regression
---------------

``make regress`` runs each of the twelve runs of ``designs/pcs_port.json``
with ``+seed=1`` to ``+seed=20``, three at a time, and
``scripts/regress_summary.py`` writes ``runs/regress_seeds.rst``. The bench
of ``db0fbce`` and that of ``540a8d8``, which has both new stages, give the
same result: 222 of 240 pass. The misses are the two weaknesses already
listed in the README. ``power_states`` fails on seeds 2, 4, 6, 8, 9, 11, 12,
14, 15, 16, 19 and 20 (``lane 0: block start ... with no block sent``), and
``eq_contention`` on seeds 3, 7, 14, 15, 18 and 20 (``bench: no request
reached the contended latency of 13``). ``make regress-selftest`` shows the
summary failing on a log cut off before its result line, while a seed that
fails is only listed.

Mutant 8
--------

Sign-off builds one netlist of the whole partition with every mutant behind
a select bit. Mutant 8 forces bit 0 of lane 1's ``hold_count`` to 0 at the
compare of line 98, which feeds ``lane_handed[1]`` only. Line 75's compare
of the same word is a separate cell and keeps the true bit:

::

    assign _02513_ = \u_lane_handover.hold_count [1'h1];
    assign _09473_ = _02513_[0] & ~(_09631_[8]);
    assign _02525_ = { _02513_[1], _09473_ } == 2'h2;

The compare then also matches a count of 3. The count reaches 3 only on the
edge where the select leaves PCIe or the hold ends, and from then on
``lane_sel`` is off PCIe or ``alt_gnt`` is high, either of which already
drives ``lane_handed``, or ``lane_held`` is low. Sign-off's own proof of
this mutant does not finish. ``make prove-mutant8``
(``scripts/mutant_proof.py``) reads ``lane_handover`` with Yosys, finds the
line-98 compare whose input is ``hold_count[1]``, applies the same
stuck-at-0 with Yosys's ``mutate`` and proves the two copies equal with sby
(``abc pdr``), from a start of zeros as sign-off defines an equivalent
mutant:

::

    mutant_proof mutant 8: rtl/lane_handover.sv:98.47-98.76, Yosys's $eq $153, pin A bit 0 of 2 (hold_count[1]) stuck at 0, reaching lane_handed[1]
    PASS mutant_proof mutant 8: equivalent to the original from a start of zeros (sby, abc pdr, build/mutant_proof/mutant8/prove)

The same proof fails when bit 1 is forced to 0 (``make
prove-mutant8-selftest``), and it also fails when the start is left free,
because a start with the hold at 3 and the select at PCIe tells the two
copies apart. One reset cycle loads the count with 0. Both the proof and the
self-test run in CI, in about a second each.

Mutants 10 and 21
-----------------

Mutant 10 clears ``cg_port_active`` when an L1 entry is withdrawn during
the stop steps, so the port stays in L0 with the output low. Only the top's
engine gate uses the output. With every other port in L1.2 the gate then
closes, and a phase timer starts a cycle late, still inside the T + 4 to
T + 8 window. At the end of ``eq_errors``, ports 1 to 3 now enter L1.2.
Port 0 measures its phase 2 timer at a limit of 40, withdraws an L1.1 entry
3 cycles after CLKREQ# is seen high, and measures again. In L0
``cg_port_active`` is high and keeps the engine gate open, so the two
figures must be equal.

Mutant 21 drops ``!clear`` from ``pair_valid``. After a loss of lock of
exactly one cycle, the pair then in the pipeline stays in the aligner
instead of being dropped. A second one-cycle loss before any COM writes
that pair into the elastic buffer, which delivers it ahead of the next
lock. A new stage after the squelch exit (``+squelch``) drops lane 0's
squelch for one recovered-clock cycle at each of the eight phases of the
Gen1 word strobe, drops it again 320 cycles later with no COM on the line,
and then sends one SKP set. Words received without lock are dropped, and a
Gen1 word reaches the MAC port within 216 cycles plus the 7-word deskew
window. The first word after 272 cycles must therefore hold the COM of the
new lock.

The lines of the partition's mutant check below:

::

    10: ERROR port 0: phase timer expired 47 cycles after the phase change following a withdrawn L1.1 entry, 46 before it
    21: ERROR lane 0: word d0ab K 00 delivered after lock was lost at a squelch dropout, before the COM of the new lock

Mutant 28
---------

The mutant removes the ``& word_1_stored`` term from the valid bit of lane
1's third 8b/10b candidate in the branch for an even symbol position. This
changes the bit only when the word is still arriving, that is when lane 1
delivers a valid word in the cycle after a deskew slot. Each lane's word
frame counter is reset by the port's core reset and restarted by the port's
rate change, so both lanes deliver in the same cycles, and slots come
4 or 8 cycles apart at 8b/10b. A simulation probe on ``lane_deskew``, which
is not in the repository, counted cycles with a valid word in the first
step after a slot. It found none in 69 simulations: ``rates``,
``power_states`` and ``handover`` on seeds 1 to 20, the other runs once,
and ``idle +squelch``. Mutant 28 is therefore held equivalent by reasoning
and the probe only. It was not proved, because its cause lies in two
decoders and the deskew together.

Sign-off mutant check
---------------------

``signoff run signoff/pcs_port.toml --only mutants -j 3`` on ``540a8d8``
took 512 s:

=========== ============================ ============================
item        r09 (bench of ``db0fbce``)   bench of ``540a8d8``         
=========== ============================ ============================
all         26 of 30 (8, 10, 21, 28)     28 of 30 (8, 28)
control     17 of 20 (92, 98, 111)       17 of 20 (92, 98, 111)
=========== ============================ ============================

The draw did not move. The top's mutant check was not run on the new
bench, so its figures stay those of ``db0fbce``.

A deskew corner
---------------

The first form of the chatter stage sent its SKP sets into both lanes. In
one of the eight phases, lane 0 locked again on a COM in symbol 0 of a
word slot whose lane 1 word held the COM in symbol 1. The port paired the
two markers and held lane 0 back by one symbol, which lane 0 had never
delivered. ``mac_aligned`` was high for four cycles, in one of which lane 1
delivered a word and lane 0 none. The port then dropped the alignment and
lane 0's COM word. The interface lets the alignment fall in the cycle after
such words, but the bench's deskew check fails on them, so the stage now
sends its SKP sets into lane 0 only. The corner is listed in the README.

Not checked
-----------

- Port 0's symbol checks are off during the chatter stage, because the
  bench does not pick a lane's stream up correctly after the port loses
  alignment (README). The stage judges only the first word of each new lock.
- ``make sim`` runs ``idle`` without ``+squelch``, so the squelch exit and
  the chatter stage run only in sign-off and in ``make regress``.
