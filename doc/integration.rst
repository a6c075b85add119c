Faenzal-PCS integration notes
=============================

Faenzal-PCS is delivered as the top ``faenzal_pcs`` with four placed
instances of the hardened port partition ``pcs_port``, on a die of
614.79 x 130.14 um (r11). The partitions stand in a row on the south edge,
``u_port0`` to ``u_port3`` at x = 1.104, 156.624, 312.144 and 467.712 um and
y = 5.4 um, all R0. The design has one supply and no power switches. The
ports and registers are given in the Faenzal-PCS interface note.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/LEVEL``. It runs no flow stage and stops, naming the
file, when a database or a partition view is missing. Each folder has a
``manifest.tsv`` with every file, how it was made and its SHA-256, headed by
the commit and the checksums of the ``final.odb`` and ``final.spef`` it read.

============ ======================== =================================================== ================================================
view         files                    made by                                             caveats
============ ======================== =================================================== ================================================
GDS          ``LEVEL.gds``            the finish stage (KLayout over the final DEF and    kit SRAM cells are empty; the top's GDS holds
                                      the kit GDS), copied                                the partition's
LEF          ``LEVEL.lef``            ``write_abstract_lef -bloat_occupied_layers`` in    every used layer is closed over the die, except
                                      ``flow/abstract.tcl``                               the partition's reserved M6 bands; the top's
                                                                                          supply pins are only its strap ends at the die
                                                                                          edge (see Supply)
Liberty      ``LEVEL_slow.lib``,      ``write_timing_model``, one OpenROAD session per    func mode only; no driving cell on the inputs;
             ``_typical``, ``_fast``  corner, on the final database and SPEF with the     SRAM arcs from the kit's typical views
                                      func constraints; the top's reads
                                      ``pcs_port_CORNER.lib``
netlist      ``LEVEL.v``              ``write_verilog`` at the finish stage, copied       no fill, tap or other physical-only cells; the
                                                                                          top instantiates ``pcs_port`` as a module of
                                                                                          the partition's netlist
SPEF         ``LEVEL_slow.spef``,     OpenRCX at the finish stage, copied                 one extraction under three names (see below);
             ``_typical``, ``_fast``                                                      the top's has no nets inside the partitions
SDC          ``LEVEL_MODE.sdc`` for   ``write_sdc`` of ``sdc/LEVEL_MODE.sdc`` as read on  values for the final tree; port delays refer to
             the four modes           the final database with the tree built and the      one register clock pin; the flow's hold-repair
                                      SPEF at every corner (``flow/handoff_sdc.tcl``)     derate is left out
============ ======================== =================================================== ================================================

The kit has one set of extraction rules, ``rcx_patterns.rules``, with a
single density model (model 0) and no corner variants, and the flow extracts
once with it. The three SPEF files are therefore one extraction at nominal
wire resistance and capacitance, and the corners differ only in their cell
libraries. A chip flow with corner-specific wire models must extract again
from the GDS.

The written SDC evaluates the level's constraint files as the flow reads
them at the finish stage (``::clock_tree_built`` set, clocks propagated).
The port budgets then refer, through ``-reference_pin``, to the register
clock pin whose arrival lies nearest the mean of its clock at every corner,
and the top's virtual recovered clocks carry the partition view's tree
latency. The constraint files themselves need the sign-off command's
``sdc.tcl`` helpers, so the written files are the ones to use outside the
flow. The early derate of 0.91 that the top's flow puts on the partition
views for its hold repair is not a constraint and is left out.

Timing the netlists needs the kit's sequential Liberty with the condition on
the clock gate's falling arc left out, as ``flow/load.tcl`` reads it. With the
kit's own view, registers behind a gate whose enable is held at 1 go untimed
in mbist.

On the r11 partition the LEF and Liberty views written by ``make handoff``
equal byte for byte those of its abstract stage, on which the top of r11 was
built. Both manifests name ``f367736``. The same held for r10, and for r06 and the top of r09
(``runs/handoff_r06_r09.rst``).

Partition outline and pins
--------------------------

The partition is 145.53 x 73.71 um (r11), routed on M1 to M6. Every signal
pin is on M5 at the north or south edge.

===== ===== ===== ================================================================================
edge  layer pins  contents, west to east
===== ===== ===== ================================================================================
south M5    138   PHY of lane 0 (x = 2.6 to 61.5 um), rate and power state (63 to 66), CLKREQ#
                  (66 to 67), PHY of lane 1 (79 to 143); each lane's recovered clock and reset
                  inside its group
north M5    415   handover and MAC of lane 0 (x = 2.3 to 22.0 um), BIST (22 to 28),
                  configuration (28 to 75.5) with ``core_clk`` at 72.8, clock gate and
                  ``core_rst_n`` (76 to 76.5), equalization (77 to 107.5), MAC of the port (108
                  to 111), ``mbist_mode`` and scan (112 to 123), MAC and handover of lane 1
                  (123.5 to 143.3)
===== ===== ===== ================================================================================

The partition reserves a third of its M6 tracks for the top. Thirteen bands
of 1.984 um (31 tracks at the 64 nm pitch) lie midway between its M6 straps,
the first from y = 3.301 to 5.285 um and then every 5.4 um. They hold 403 of
the 1,152 M6 tracks (35.0%). The partition draws no M6 in them, and its
abstract leaves them open while it closes the rest of M1 to M6. At the top,
with the partitions at y = 5.4 um, the bands lie from y = 8.701 + 5.4 k to
10.685 + 5.4 k um (k = 0 to 12).

The supply pins are the M6 straps, 0.288 um wide across the block (x = 1.08
to 144.45 um), 14 of each rail. VSS is centred at y = 1.593 + 5.4 k um and
VDD at 1.977 + 5.4 k um (k = 0 to 13). The top lands M7 straps on them every
1.8 um.

Top outline and pins
--------------------

The top is 614.79 x 130.14 um (r11), routed on M1 to M7 with power on M8 and
M9.

===== ===== ===== ================================================================================
edge  layer pins  contents
===== ===== ===== ================================================================================
south M5    552   PHY and CLKREQ# of each port, under its partition
north M5    518   MAC and handover of each port, over its partition; ``core_clk`` and
                  ``core_rst_n`` at x = 307 to 308 um
west  M4    90    APB, y = 81 to 127 um
east  M4    165   scan, ``scan_mode``, ``scan_en``, ``mbist_mode``, ``mbist_done`` and
                  ``mbist_fail``, y = 81 to 127 um
===== ===== ===== ================================================================================

The abstract closes M1 to M9 over the whole die.

Supply, straps and bumps
------------------------

Supply enters on M9 from bumps of 16 um at a 50 um pitch per rail, VSS half
a pitch from VDD in both directions. M8 (horizontal) and M9 (vertical)
straps are 1.6 um wide at a 6.4 um pitch and reach the die edge. VDD straps
are centred at 6.28 + 6.4 k um from the west edge (M9) and from the south
edge (M8), VSS straps at 3.08 + 6.4 k um. The r11 die holds 13 x 3 VDD bumps
and 12 x 2 VSS bumps.

===== ================================== ====== =====================
rail  bump centres (um)                  bumps  M9 source points
===== ================================== ====== =====================
VDD   x = 2.5 + 50 i, y = 12.5 + 50 j    39     252
VSS   x = 27.5 + 50 i, y = 37.5 + 50 j   24     162
===== ================================== ====== =====================

The finish stage writes the bump centres into ``bumps_VDD.loc`` and
``bumps_VSS.loc`` and the points where each bump meets its rail's M9 straps
(three along each strap under the pad) into ``power_sources.toml``. The
top's sign-off configuration carries the same points as that file of r11. The
chip's bump array must put its bumps on these centres, or at least over the
same straps, for the IR figures to hold. The abstract gives the supply pins
only as the straps' 40 nm ends at the die edge, so the strap positions above
are the reference for the bumps.

The static drop limit is 3% per rail at 1.25 times full load, 2.4% at full
load, shared as 1.8% at the top and 0.6% in each partition. Sign-off reads
1.225% (VDD) and 1.156% (VSS) at the top in r11 and 0.547% and 0.532% in the
partition. The chip must deliver the supply at the bumps within its own share
of the 3%.

Clocks and port budgets
-----------------------

======================== ========================== =================================================
clock                    source                     requirement
======================== ========================== =================================================
``core_clk``             chip PLL                   1.0 GHz, running whenever ``core_rst_n`` is low
``phy_rx_clk_<n>``       PHY recovered clock, lane  1.0 GHz +/-300 ppm at every rate (0.9997 ns in
                                                    the constraints), may stop during a lane reset or
                                                    while the lane sleeps
``apb_pclk``             chip peripheral clock      100 MHz, running whenever ``apb_presetn`` is low
======================== ========================== =================================================

The three kinds of clock are asynchronous to each other. The design divides
and generates no clock, and every crossing is inside it. In scan shift every
clock port is driven at 10 ns by the tester. The constraints add 30 ps of
setup and 10 ps of hold uncertainty to every clock.

The budgets below are what the top's constraints give each port in func,
scan capture and BIST. In scan shift every budget is at least 4 ns, 40% of
the tester period. Inputs are driven by a BUFx4 in the constraints, outputs
see 10 fF (4 fF on the PHY).

=============================================== ==================== ============================================
ports                                           clock                input and output budget
=============================================== ==================== ============================================
``phy_tx_*``, ``phy_lane_sel``, ``phy_rate``,   ``core_clk``         400 ps
``phy_powerdown``
``phy_rx_data``, ``phy_rx_valid``               ``phy_rx_clk_<n>``   400 ps
``mac_*``, ``mbist_done``, ``mbist_fail``       ``core_clk``         500 ps
``apb_*``                                       ``apb_pclk``         4.5 ns
``scan_in``, ``scan_out``                       clock of the chain   500 ps, 10 periods outside scan shift
resets, ``phy_rx_elec_idle``, ``pm_clkreq_n``,  none                 1.0 ns inside the block, hold not checked
``alt_req``, ``alt_sel``, ``alt_gnt``,
``pm_clkreq_oe``
=============================================== ==================== ============================================

Resets
------

============================ ====================== ===============================================
reset                        minimum low time       driven by
============================ ====================== ===============================================
``core_rst_n``               50 ns                  chip reset controller
``apb_presetn``              80 ns                  chip reset controller, APB domain
``phy_rx_rst_n_<n>``         8 ns                   PHY, asserted on loss of CDR lock
============================ ====================== ===============================================

The minimums and what each reset clears are derived in the interface note
(Resets). All are asynchronous in assertion and synchronized inside. They
can be applied in any order and alone. At power-up we expect ``core_rst_n``
and ``apb_presetn`` together with both clocks running. After the core reset:

- load the templates of every port in use over APB (the template SRAMs are not
  initialized), then flip ``PORT_CTRL_<p>[9]`` and load the other bank if
  needed;
- set the link numbers, lane reversal, and FS and LF if they differ from 24
  and 8;
- let the MAC take the lanes out of electrical idle.

A lane handed to USB3 or DisplayPort stays with its controller through a core
reset. After BIST every SRAM holds zeros, so the templates are loaded again.

Mode pins
---------

``scan_mode``, ``scan_en`` and ``mbist_mode`` are held static in each mode
and are tied low, or driven low by the test controller, in functional use.
``mbist_mode`` high switches the elastic-buffer write clocks to ``core_clk``
and starts BIST at the release of the core reset. ``mbist_done`` and
``mbist_fail`` go to the test controller, and the result is also readable in
``MBIST_STATUS``.

Scan
----

``scan_in[79:0]`` and ``scan_out[79:0]`` are 80 chains of at most 400 flops:
bits 16p+15 to 16p for port p, bits 79 to 64 for the top. Each chain stays in
one clock domain, so shift needs only that every clock port is pulsed from
the tester at 10 ns, with ``scan_mode`` and ``scan_en`` high. Chains are built
from QN-only scan flops, so each chain inverts an odd or even number of times
as the inserted scan definition states.

Signals to tie or drive
-----------------------

- ``pm_clkreq_oe_<p>`` drives the output enable of an open-drain pad whose
  data is 0. The pad's input, the link's CLKREQ#, comes back on
  ``pm_clkreq_n_<p>``.
- A lane without an alternate controller has ``alt_req_<n>`` and
  ``alt_sel_<n>`` tied low.
- An unused port has its PHY receive inputs and ``phy_rx_rst_n_<n>`` tied
  low, ``pm_clkreq_n_<p>`` tied high, and its MAC inputs held at
  ``mac_tx_elec_idle_<n>`` high, ``mac_powerdown_<p>`` P1 and
  ``mac_l1_substate_<p>`` L1.2, so it enters L1.2 after reset and stays
  there.
- ``apb_pprot`` is ignored and can be tied.

PHY assumptions
---------------

- The PHY is adjacent to the south edge.
- Words are 20 bits, bit 0 first. At Gen3 and Gen4 the PHY takes and gives 16
  line bits in ``[15:0]`` and leaves the block framing to the PCS.
- ``phy_rx_data_<n>`` and ``phy_rx_valid_<n>`` are launched on
  ``phy_rx_clk_<n>``. ``phy_rx_elec_idle_<n>`` is asynchronous. It rises at
  the earliest in the recovered-clock cycle after the strobe of a burst's last
  word.
- ``phy_tx_coeff_<n>`` is applied by the PHY when it changes, and
  ``phy_lane_sel_<n>`` selects the lane's multiplexer. Both change only while
  the lane is idle or, for coefficients, during equalization.
- The PHY returns no status. It must accept a new ``phy_rate_<p>`` or
  ``phy_powerdown_<p>`` within the 16 cycles after which the PCS reports the
  change to the MAC, or the MAC adds its own wait.

MAC assumptions
---------------

- The interface is PIPE-style on ``core_clk``. The MAC scrambles 8b/10b data
  itself, and the PCS scrambles at Gen3 and Gen4.
- The MAC requests every ordered set through ``mac_tx_os_<n>`` and keeps
  ``mac_tx_valid_<n>`` high in every slot at Gen3 and Gen4.
- At 8b/10b a received COM can be in either byte of a word.
- ``mac_eq_phase_<p>`` is 2 or 3 only in a phase in which the port's own
  transmitters are adjusted.
- Once raised, ``mac_tx_elec_idle_<n>`` stays high until
  ``phy_tx_elec_idle_<n>`` has risen.
- L1.1 or L1.2 entry, and the handover of a lane, start only after every word
  that the lane received, up to the partner's EIOS, has reached the MAC. The
  port does not wait for the elastic buffers to drain.

APB
---

``apb_pready`` can be low for up to 12 ``apb_pclk`` cycles on a register
access and 25 on a template access, and a transfer during a core reset ends
at once with ``apb_pslverr``.

Estimates
---------

These figures rest on stated values rather than on views or measurements of
the real parts:

- The kit SRAMs (``fakeram7_256x32``, ``fakeregfile_32x46``,
  ``fakeram_256x64``) have one typical timing view, read at every corner with
  a 10% early and late derate. Every timing figure and Liberty arc through
  them is an estimate.
- Their power is a stated figure: 2.5 mW (256x32), 1.5 mW (32x46) and 4 mW
  (256x64), 30 mW for all 14. The power ratios and the IR drop use it.
- Their layout is an abstract only. Their cells are empty in the GDS, so
  DRC and LVS inside them are not judged. The finish stage draws the grid's
  M4 landings on the register files' supply pins 72 nm tall, inside the
  96 nm pins, so they are legal alone where the top's GDS holds an empty
  cell. The top's sign-off drc passes in r10 and r11
  (``runs/memory_landings_r06_r09.rst``).
- Through the partition's timing views the top read hold on ``u_port1``'s
  ``eq_req_data`` about 7 ps later than flat timing of both netlists did
  (r09). A view holds one delay table per arc, and ``write_timing_model``
  fills it from the partition's late delay calculation. Early analysis at
  the top derates that table by 0.95 and loses the partition's own spread
  between early and late delays on its clock tree and output path (10 ps
  underated on this arc at FF, with larger pin loads and slews on the late
  side; ``runs/r11_release.rst``). Since r10
  the top's flow derates the views' early arcs to 0.91 for its hold repair,
  where the constraints give 0.95. Flat hold over both levels passes by
  4.3 ps at FF in every mode in r11 (r10: 4.0 ps, r09: -6.5 ps). The hand-off views and
  SDC carry no such margin, so a chip that times the top on the views should
  add it or time the partitions flat.
