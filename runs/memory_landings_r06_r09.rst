Run r10: memory supply landings at 72 nm
========================================

This run tries a finish-stage change (``5c4b918``) on copies of the r06
partition and the r09 top, so that the top's drc no longer reads M4.W.3
inside the partitions' register files. Nothing was rebuilt before the finish
stage.

Cause
-----

The register-file grid lands its 216 nm M5 straps on the memories' M4
supply pins with a generated via (``via4_5_216_96_2_1_250_58``, rule
``M5_M4widePWR0p864``): two cuts of 216 x 24 nm and an M4 shape of
216 x 96 nm, as tall as the pin. The deck flags an M4 shape narrower than
481 nm whose vertical edges are 48, 96, ... 480 nm long. In the partition the
landing merges into the 5.888 um pin, which sign-off draws there. At the top
the memory cell inside the partition's GDS is empty, so each landing stands
alone and reads as M4.W.3 (380 markers in r09). The template SRAM's landings
are VIA45 arrays under 120 nm straps, 24 nm tall, and are legal alone.

Fix
---

The finish stage redraws every landing of a generated M4 via that lies
inside a kit memory and is an even multiple of 24 nm tall. The new via keeps
the rule and its cut, with one row of cuts and 24 nm of M4 above and below
it, so the landing is 72 nm tall. It sits flush with the pin's upper edge and
stays inside the pin. Two cuts need 82 nm with the rule's 34 nm spacing, so a
72 nm landing holds one. A 120 nm landing would keep both cuts but stand
24 nm outside the pin in the partition. The height is
``memory_landing_height`` in ``flow/pcs_port.cfg``, and the top's settings
leave it unset. The landings lie under the memory's M4 obstruction, so the
router never saw them, and the step runs on the routed database.

::

    finish: 242 memory supply landings redrawn 0.072 um tall

That is 110 VDD and 132 VSS landings over the two register files.

What was run
------------

- The finish stage on a copy of r06's ``5_eco.odb``
  (``DESIGN=pcs_port THREADS=3 openroad -no_init -exit flow/finish.tcl``,
  116 s). Its DEF differs from r06's only in the 242 landings and the new
  via, and its netlist and SPEF are those of r06.
- The top's GDS streamed again from r09's ``final.def`` with the new
  partition GDS, by the GDS step of ``flow/finish.tcl``. It differs from
  r09's GDS only inside ``pcs_port``, in M4 (242 polygons, 1.25 um2 of XOR)
  and V4.
- ``signoff run signoff/pcs_port.toml --only drc,lvs -j 3``,
  ``--only routing,macros,grid,ir -j 3`` and
  ``signoff run signoff/faenzal_pcs.toml --only drc -j 3``, on these files.

Results
-------

Markers by rule at the top (171 of 854 windows, the same draw as r09, whose
stock markers were the same 520,409 at the same places). Rules marked stock
are those that stock blocks break too, which sign-off does not judge.

================= ======= ======= =====
rule              r09     r10     stock
================= ======= ======= =====
M4.W.3            380     0
V7.M8.AUX.2       392,258 392,258 yes
V6.M7.AUX.2       83,559  83,559  yes
V4.M5.AUX.2       18,470  18,470  yes
V2.M3.AUX.2       9,064   9,064   yes
M1.S.2            5,290   5,290   yes
LIG.S.4-5         4,914   4,914   yes
V5.M6.AUX.2       3,678   3,678   yes
V1.S.4            952     952     yes
M4.S.5            874     874     yes
GATE.S.1          517     517     yes
LIG.LISD.S.7      388     388     yes
M1.S.6            208     208     yes
V0.S.1            163     163     yes
GATE.ACTIVE.S.4   30      30      yes
M5.S.5            28      28      yes
LIG.SDT.S.8       8       8       yes
M4.S.3, M4.S.4    4, 4    4, 4    yes
================= ======= ======= =====

The top's drc passes (3 of 3 items, 1820 s), and sign-off notes that
nothing fails under the row ``faenzal_pcs:drc`` any more.

In the partition, drc passes with its 12,166 stock markers in 14 rules, by
rule the same as r09, and lvs passes 7 of 7 items (0 of 33,457 nets open, 0
shorts). Routing (0 router violations), macros (supply of both memories),
grid and IR pass too. The worst VSS drop is now at a register file:

=== ======================================= =======================================
net r09                                     r10
=== ======================================= =======================================
VDD 0.528% at ``clkbuf_0_port_clk_regs``    0.528%, same place
VSS 0.427% at the ``u_lane1`` register file 0.453% at the ``u_lane0`` register file
=== ======================================= =======================================

The limit is 0.6%.

Open
----

- The partition's drc draws 36 of its 120 windows, and in r09 and here none
  of them holds a V4 cut inside a register file. Its pass therefore says
  nothing about the landings. The top's windows hold six register files, and
  the same V4 cuts pass there.
- The timing report of this finish run reads -43.2 ps at SS. That comes from
  the MAC input budget of this branch's constraints (``0f49fe8``), which the
  r06 database was not built for, and not from the landings.
- The row ``faenzal_pcs:drc`` in ``signoff/pending`` and
  ``scripts/check_drc_memories.py`` stay until a rebuilt partition and a top
  streamed with it show the same. After that the row must go.
- Top lvs was not run on the new GDS, and no full sign-off run was made.
