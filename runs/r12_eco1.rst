r12: functional ECO 1 on release 1.0
=====================================

Release 1.1 is release 1.0 (run r11, commit ``f367736``) with four functional
faults fixed and the clock pins over 60 ps at TT buffered. The RTL, the bench
and the flow scripts of release 1.0 stay as they are. The RTL and bench
changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which make
applies to copies in ``build/eco/src``, and the layout change is a script on
release 1.0's routed databases (``make eco``, ``mk/flow_eco.mk``).

The figures below come from the ECO stages run on r11's own build (a clean
clone of ``f367736`` built at 7 threads). A later clean ``make signoff`` of
``4b23474`` gave the same netlists and stage figures, so that build stands
for the release 1.0 database that make rebuilds. The top's edit ran at
commits ``5fd8c64`` (edit script) and ``8079b50`` (synthesis); the
partition's edit with the proved graft at ``f944b42``.

Faults and their stages on release 1.0
--------------------------------------

Each new bench stage was run on the release 1.0 RTL first.

1. Last codes of an 8b/10b burst. The new last stage of ``rates`` ends
   bursts in data codes at each of the 20 line bit offsets, on both lanes of
   port 0 at Gen1 and of port 2 at Gen2. On the 1.0 RTL it fails on all four
   lanes at offset 0 and at offsets 10 to 19::

       ERROR lane 0: 2 symbols received before electrical idle never reached the MAC port
       ERROR lane 4: symbol 48 is 92 K 0, expected 9c K 0
       BENCH FAIL: 44 errors in test rates

   Cause: at a loss of lock the aligner stored the code pair of the last
   PHY word only where its codes were IDL. The symbol offset does not tell
   line offsets F and F + 10 apart, so the rule kept the end of an EIOS but
   lost data codes wherever the last code lay whole in the last word. Fix:
   each wholly received code is kept unless it is zero. The PHY fills the
   last word with zeros behind the last line bit, and no 8b/10b code is
   zero (Faenzal-PCS interface, Alignment).

2. ``partial`` with the activity runs' options. The bench read
   ``tests/cases/templates.hex``, ``regs.hex`` and ``eq_table.hex`` relative
   to the working directory. Verilator only warns when such a file is
   missing (``%Warning: tests/cases/templates.hex:0: $readmem file not
   found``), so a run started outside the repository root wrote zero
   templates into every template SRAM, and from cycle 1892 the SDS and SKP
   symbols read as 00::

       [1892.500 ns, cycle 1892] ERROR lane 0: SDS requested at edge 1876 has line symbol 0 00

   The plain build fails the same way from another folder, and the
   activity build passes from the root; the build options play no part. It
   is a bench fault, not a race in the RTL. Fix: the bench opens each table
   file first and fails at once, naming it.

3. Hold after a new lock. The squelch chatter stage sends its SKP sets into
   both lanes again. On the 1.0 RTL ``idle +squelch`` fails::

       ERROR lane 0: word 1c1c K 11 delivered after lock was lost at a squelch dropout, before the COM of the new lock
       BENCH FAIL: 12 errors in test idle

   Cause: lane 0, just locked with its COM on symbol 0, was paired with lane
   1's COM on symbol 1 and held back to the symbol ahead of its COM, which
   it never delivered. The port was aligned for four cycles, and in the last
   of them lane 1 delivered a word and lane 0 none, so lane 0's COM word was
   lost and the port fell in the next cycle. The interface says that the
   held lane delivers its symbols a second time and that the lanes are in
   step while aligned, which such a hold cannot meet, so this is a design
   fault (Faenzal-PCS interface, Deskew and alignment status). Fix: no pair
   is taken whose hold would start at a symbol that the held lane never
   delivered, and the port aligns on the next pair. The bench's deskew check
   now accepts a word on one lane only while the port is aligned exactly
   when ``mac_aligned_<p>`` is low in the next cycle.

4. Port 0's symbol checks in the squelch chatter stage are on again. At a
   dropout the reference now ends as it does at electrical idle (pending
   symbols flushed, the copy of an odd last symbol optional) and takes up at
   the COM of the new lock.

5. Top mutant 3 (log B's clock-gate request held open). In the ``idle`` run
   each log SRAM must see clock edges before the idle window and none over
   its 3000 cycles. The SRAM model counts its clock edges into the bench's
   activity package, so the check works on the flat netlists too. With the
   mutant planted::

       ERROR 3000 clock edges at faenzal_tb.dut.u_log_b.u_sram.u_macro on idle cycles

Each fix has a sign-off fault that plants the 1.0 behaviour again in a copy
of the patched sources (``tests/faults/eco_*.patch``), which the patched
bench must fail.

The ECO
-------

The changed registers' next state is taken from the synthesis of the patched
RTL. Yosys numbers its internal names across the whole design, and ABC's
result follows that numbering, so the resynthesis gave the unchanged
``rx_decoder`` and ``tx_coder`` other structures, equivalent but with other
register merges, and a first ``equiv`` failed on 178 of their registers. The
ECO's synthesis netlist is therefore release 1.0's, with the modules of the
two changed units taken from the resynthesis (``eco/compose_synth.py``).

``eco/graft.py`` compares the changed modules with release 1.0's and copies
the input cone of each register that ``eco/pcs_port_registers.txt`` names,
back to register outputs, module inputs, constants and released nets that
compute the same function. The deskew's position registers sit behind clock
gates whose enables carry the new pairing term, so the gates' enables are
grafted too. The released cells that then drive nothing are removed.

A first graft matched released cells by structure only (same master, same
inputs). ABC had built the two netlists differently, so few cells matched,
and the graft was 889 cells (261 of them synthesis buffers). That graft
routed badly (below). The graft now leaves synthesis buffers out and finds
released nets by function: both modules are simulated on the same 32768
random words at their common leaves (register outputs by register name,
module inputs by port name), and each patched net whose word equals a
released net's word, or its complement, is a candidate. z3 then decides
each candidate over all leaf values, and only a proved candidate is taken
(through a new inverter for a complement). Simulation alone would have been
wrong: z3 refuted 70 of the deskew's 277 candidates, among them all 23 of
its roots (the 21 registers' next states and the 2 gate enables matched
release 1.0's on every random word), since the new term changes them only on
rare marker patterns that random words do not reach.

============================ ========= ===== ========= ====== ==============
module                       registers cells inverters leaves released nets
                                                             (proved of
                                                             candidates)
============================ ========= ===== ========= ====== ==============
``u_lane0/u_rx_aligner``     2         9     6         23     20 (114 of 114)
``u_lane1/u_rx_aligner``     2         10    2         25     20 (119 of 119)
``u_lane_deskew``            21 and 2  149   19        161    106 (207 of 277)
                             gates
============================ ========= ===== ========= ====== ==============

With the two clock buffers, 197 cells go into the partition, and 149
released cells are removed. ``equiv`` passes on the placed edit (6 of 6
items, 33 s), so the grafted logic is proved against the patched RTL's
synthesis, not trusted. The new cells start at the register that they serve,
then move over four passes to the centroid of the cells that they connect by
nets of up to 20 pins, and keep one free site on each side when legalized
(``eco/pcs_port_changes.tcl``).

Clock pins at TT
~~~~~~~~~~~~~~~~

Release 1.0 read these clock pins at TT in function mode (own session on
r11's databases):

============================================= ======== ====== ========
pin                                           TT (ps)  SS     driver
============================================= ======== ====== ========
``u_lane0/u_eb_sram/u_macro/wclk``            79.8     121.1  write clock mux (AO22x2)
``u_lane1/u_eb_sram/u_macro/wclk``            79.6     120.9  write clock mux (AO22x2)
``u_log_a/u_sram/u_macro/clk``                64.1     69.8   BUFx12, 45 um of wire away
============================================= ======== ====== ========

The mux drove the SRAM's 25 fF write clock pin alone, and log A's branch
buffer stands 45 um from its pin. A BUFx12 beside each of the three pins
takes the load. Log B's SRAM clock pin read 55.3 ps at TT. The own clock-slew check now also runs at TT, where it holds
register and macro clock pins to 60 ps. On release 1.0's partition it fails
on both write clock pins (``make own-sta-selftest``).

Routing
~~~~~~~

The detailed router, run on release 1.0's wires with the new cells' nets
and their neighbours' taken off, stopped with DRT-1231 (a pin without access
point) on pins far from any change, 45 minutes in at the partition
(``u_lane1/u_rx_aligner/eb_push_data[30]_reg/SE``) and 16 at the top
(``u_log_b/queue[1][46]_reg/SI``). Left alone, it also found 415 violations
in its first pass on release 1.0's partition with no change at all, so it
routes every net again in any case. The edit therefore takes every signal
and clock wire off and routes the level again from its global routes. No
released cell moves, and every net is routed again.

Results so far
~~~~~~~~~~~~~~

Top edit (``make eco-faenzal_pcs-edit``, 7 threads, 2983 s): one BUFx12 at
log A's SRAM clock pin, no cell removed or moved, 18,188 nets routed again,
and the detailed router's violations went 5547, 651, 494, 5, 0 over its five
passes. Timed in ``eco/repair.tcl`` with ``ECO_REPAIR=0`` on release 1.0's
partition views (the ECO partition's views did not exist yet), on the
extracted wires:

============= ============ ===========
mode          setup, SS    hold, FF
============= ============ ===========
func          +29.6 ps     +4.4 ps
scan_capture  +29.6 ps     +4.4 ps
mbist         +38.2 ps     +5.1 ps
============= ============ ===========

with no slew violation, against r11's +30.0 ps and +4.7 ps in sign-off.

Partition edit, first graft (889 cells and 2 buffers, 8 threads): every net
routed again. The router's violations went 13110, 2578, 2286, 1080, 830, 690,
572, 495, 478, 454, 351, 351, 346, 337 over its first fourteen passes (about
two hours), against 10249, 1146, 587, 18, 1, 0 in release 1.0's route, and
the run was stopped there. A run of the same edit at 14 threads wrote the
router's report after its second pass (2578 violations, the same count):

=================== ===== ================================
area (10 um tiles)  count where
=================== ===== ================================
x 70-90, y 50-70    1022  the deskew's grafted cells
x 20-30, y 10-30    511   lane 0's grafted aligner cells
x 110-130, y 10-20  209   lane 1's grafted aligner cells
=================== ===== ================================

By type: 1181 end-of-line keep-out, 423 shorts, 398 metal spacing, 281
end-of-line spacing, 112 cut spacing; by layer: M2 1158, M3 765, M4 423.
1230 of the 2578 name a net of the grafted logic. The legalizer had packed
the 550 deskew cells into x 71.5 to 86.6 um, y 51.0 to 62.9 um, and each
lane's aligner cone into about 7 by 7 um. A trial that only spread those
cells had 3510 violations late in its second pass and was stopped.

Partition edit, proved graft (197 cells, ``make eco-pcs_port-edit``, 8
threads, 2843 s, commit ``f944b42``): 149 cells removed, no released cell
moved, 619 nets with changed pins, 32,799 signal and clock nets routed
again. The router's violations went 10364, 1199, 722, 11, 2, 0 over six
passes, as release 1.0's route did, with 0 antenna violations. Timed in
``eco/repair.tcl`` on the extracted wires, before any repair:

============= ============ ===========
mode          setup, SS    hold, FF
============= ============ ===========
func          +28.0 ps     +3.6 ps
scan_capture  +28.0 ps     +3.6 ps
mbist         +48.2 ps     +3.6 ps
============= ============ ===========

with no slew violation, against release 1.0's +27.6 ps and +3.3 ps at the
same stage, so the repair stage changed nothing.

The rest of ``make eco`` (8 threads, at ``99ddd8f``): the partition's
repair stage changed nothing (284 s), the finish stage took 356 s and the
views 180 s, and ``eco-check-abstract`` found the abstract equal to release
1.0's, so the top's edit stood. The top's repair on the ECO partition's
views read setup +29.6 ps and hold +4.4 ps in func and scan capture (mbist
+38.2 ps and +4.4 ps) with no slew violation and changed nothing (227 s);
its finish took 1083 s. Finish stages (flow timer, SS setup and FF hold):
partition +27.6 ps and +3.6 ps, 33,257 cells (release 1.0: 33,209); top
+29.0 ps and +4.4 ps, 16,440 cells (16,439).

Clock pins at TT after the ECO (own session, func mode):

============================================= ======== ========
pin                                           1.0 (ps) 1.1 (ps)
============================================= ======== ========
``u_lane0/u_eb_sram/u_macro/wclk``            79.8     20.7
``u_lane1/u_eb_sram/u_macro/wclk``            79.6     21.4
``u_log_a/u_sram/u_macro/clk``                64.1     20.4
``u_log_b/u_sram/u_macro/clk``                55.3     55.3
============================================= ======== ========

Sign-off
~~~~~~~~

``make signoff-release RELEASE_CONFIGS=pcs_port_eco THREADS=7`` at
``9a1dd40`` (118 min for both runs): SIGNOFF PASS with ``--record`` (30
checks, 16 figures written to ``runs/signoff.csv``) and with ``--release``
(31 checks). Among them: frozen 6 of 6 (197 cells added, 149 removed, none
resized or moved, 15,562 nets rerouted), equiv 6 of 6, gatesim 24 of 24 on
the ECO netlist, faults 3 of 3, mutants 28 of 30 and 17 of 20, coverage
98.8% of lines and 98.5% of branches, setup +28.0 ps (SS) and hold +3.6 ps
(FF), clock slew 28.4 ps at TT, IR drop 0.432% on VDD and 0.554% on VSS
(limit 0.6%).

``make signoff-release RELEASE_CONFIGS=faenzal_pcs_eco THREADS=7`` at
``a7a6634``, after the partition's release run had written its report:
SIGNOFF PASS with ``--record`` (31 checks) and a ``--release`` run that had passed its first 26 checks when it was stopped at the end of the session. Frozen 6
of 6 (the edit added 1 cell and removed none; the check's own figures were
not kept, since the release run empties the run folder first), gatesim 24 of 24, the fault
that holds the log clock gates open fails the bench, mutants 28 of 30 and 15 of 20
(survivors 10 and 26, and control 96, 101, 102, 107 and 109), coverage
99.0% lines, 98.8% branches (function checks on the same RTL and bench), setup +30.0 ps (SS) and hold +4.4 ps (FF) (``runs/signoff.csv``), and the
clock and IR checks passed; their figures were not kept.

Own checks on the ECO'd design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-own-checks THREADS=4`` on the same build:

- flat timing over both levels passes in every mode and corner: setup +10.6
  ps at SS in scan shift and scan capture, hold +4.3 ps at FF. The worst
  setup path is the 1 ns maximum delay from ``core_rst_n`` through the
  top's reset buffers and ``u_port0``'s core reset synchronizer bypass into
  ``u_port0/u_os_replay/set_parity_2[1][0]_reg``; release 1.0 had +17.4 ps
  on the same kind of path into ``u_port3``. Neither level's cells on it
  changed, so the 6.8 ps come from the wires, every one of which both edits
  routed again. From the ``mac_*`` inputs (own sessions on the check's
  set-up, worst path reported after it): +28.3 ps in func
  (``mac_tx_elec_idle_4`` into ``u_port2/u_lane0/u_tx_coder/mac_tx_ready_reg``)
  and +78.7 ps in mbist, against +28.0 and +78.1 ps in release 1.0;
- layout, SLVT share, clock-path slew (SS, TT and FF), scan shift through
  all 16 chains of the partition and all 80 of the top, and the four-state
  reset check pass;
- the power ratios fail. The ``idle`` activity run, and ``idle_cdr`` with
  it, stop on one bench error on the gate-level netlists::

      [14143.500 ns, cycle 14143] ERROR lane 0: symbol 1459 is 02 K 0, expected f7 K 1

  The patched RTL fails at the same cycle and symbol on seeds 2 and 5 of the
  ``idle +squelch`` run (seed 1 and the default seed pass): it is the listed
  loss of lock after a word strobe (Known weaknesses), which the gate-level
  netlists meet on the default seed. The ``partial`` and ``workload`` runs
  pass. The ratios themselves are idle 7.2% and partial 31.5% of full load
  (5.15, 22.48 and 71.26 mW of standard-cell power at TT), and 7.5% and
  31.7% with the L1.2 lanes' PHY resets held, with no SRAM enabled on an
  idle cycle or in a window in any of the four runs. The check fails because
  a run with a functional error gives no valid activity.

Not run: one clean ``make signoff`` over both releases from an empty build
folder (release 1.0 alone took about 4 h 50 min); the ECO stages ran on r11's
build. The own power-ratio check stays failing until the aligner's loss of
lock after a word strobe is fixed.
