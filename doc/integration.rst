Faenzal-PCS integration notes
=============================

Faenzal-PCS is delivered as the top ``faenzal_pcs`` with four placed
instances of the hardened port partition ``pcs_port``, on a die of about
584 x 125 um (planned, final figure in the README). It has one supply and no
power switches. The ports and registers are given in the Faenzal-PCS
interface note.

Clocks
------

======================== ========================== =================================================
clock                    source                     requirement
======================== ========================== =================================================
``core_clk``             chip PLL                   1.0 GHz, running whenever ``core_rst_n`` is low
``phy_rx_clk_<n>``       PHY recovered clock, lane  1.0 GHz +/-300 ppm at every rate, may stop during
                                                    a lane reset or while the lane sleeps
``apb_pclk``             chip peripheral clock      100 MHz, running whenever ``apb_presetn`` is low
======================== ========================== =================================================

The three kinds of clock are asynchronous to each other. The design divides
and generates no clock, and every crossing is inside it. In scan shift every
clock port is driven at 10 ns by the tester.

Resets
------

============================ ====================== ===============================================
reset                        minimum low time       driven by
============================ ====================== ===============================================
``core_rst_n``               50 ns                  chip reset controller
``apb_presetn``              80 ns                  chip reset controller, APB domain
``phy_rx_rst_n_<n>``         8 ns                   PHY, asserted on loss of CDR lock
============================ ====================== ===============================================

All are asynchronous in assertion and synchronized inside. They can be
applied in any order and alone. At power-up we expect ``core_rst_n`` and
``apb_presetn`` together with both clocks running. After the core reset:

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
as the inserted scan definition states. Input and output budgets on the scan
ports are 40% of the shift period.

Supply and bumps
----------------

Supply enters on M9 from a bump array at 50 um pitch per rail, VSS offset from
VDD by half a pitch. Over the die this places 24 VDD and 22 VSS bumps
(planned). M8 and M9 carry power inside the block, so the chip's bump array
must line up with the block's M9 straps. They are 1.6 um wide and run the
full height of the die, with VDD centred at 6.28 um from the west edge and
every 6.4 um after it, and VSS 3.2 um east of each VDD strap. Every 16 um bump
then lands on two or three straps of its rail. The static drop budget inside the
block is 2.4% at full load (1.8% at the top, 0.6% in each partition). The
chip must deliver the supply at the bumps within its own share of the 3%
limit at 1.25 times full load.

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

- The PHY is adjacent to the south edge, and every PHY port has a 400 ps
  input and output budget with 4 fF of load.
- Words are 20 bits, bit 0 first. At Gen3 and Gen4 the PHY takes and gives 16
  line bits in ``[15:0]`` and leaves the block framing to the PCS.
- ``phy_rx_data_<n>`` and ``phy_rx_valid_<n>`` are launched on
  ``phy_rx_clk_<n>``. ``phy_rx_elec_idle_<n>`` is asynchronous.
- ``phy_tx_coeff_<n>`` is applied by the PHY when it changes, and
  ``phy_lane_sel_<n>`` selects the lane's multiplexer. Both change only while
  the lane is idle or, for coefficients, during equalization.
- The PHY returns no status. It must accept a new ``phy_rate_<p>`` or
  ``phy_powerdown_<p>`` within the 16 cycles after which the PCS reports the
  change to the MAC, or the MAC adds its own wait.

MAC assumptions
---------------

- The interface is PIPE-style on ``core_clk`` with a 500 ps budget on every
  port. The MAC scrambles 8b/10b data itself, and the PCS scrambles at Gen3
  and Gen4.
- The MAC requests every ordered set through ``mac_tx_os_<n>`` and keeps
  ``mac_tx_valid_<n>`` high in every slot at Gen3 and Gen4.
- At 8b/10b a received COM can be in either byte of a word.
- ``mac_eq_phase_<p>`` is 2 or 3 only in a phase in which the port's own
  transmitters are adjusted.

APB
---

The APB port has a 4.5 ns input and output budget. ``apb_pready`` can be low
for up to 12 ``apb_pclk`` cycles on a register access and 25 on a template
access, and a transfer during a core reset ends at once with
``apb_pslverr``.

Hand-off views
--------------

The Makefile builds GDS, LEF, Liberty, the netlist, SPEF and the SDC for both
levels. The SDC has one set per mode (functional, scan shift, scan capture and
BIST). The Liberty and timing figures rest on the kit's abstract,
typical-only SRAM views and are estimates for the memories.
