Hand-off views of r06 and r09
=============================

``make handoff THREADS=3`` at commit ``a535b0d``, on a build folder whose
``pcs_port`` and ``faenzal_pcs`` files link to the r06 partition and the r09
top (the partition views of r06 included). It took 11 min 15 s and wrote 13
files per level into ``build/handoff``, each listed in its level's
``manifest.tsv``. A first run on the content of ``d85f5fd`` took 9 min 32 s.

Results
-------

- The partition's LEF and its three Liberty views equal byte for byte the
  views written by the abstract stage of r06, on which the top of r09 was
  built. The change to ``flow/abstract.tcl`` therefore leaves the partition's
  views as they were.
- The second run repeated the first run's checksum for every partition file
  and for the top's GDS, LEF and netlist. The top's other checksums of the
  first run were not kept.
- The three SPEF files of a level are one file under three names (one
  checksum), since the kit has one extraction rule set.
- With an empty build folder the target named each of the 12 missing inputs
  and failed before any tool ran.

Reading the views back
----------------------

An OpenROAD session read each level's hand-off netlist, slow SPEF and func
SDC with the slow cell libraries (and, for the top, ``pcs_port_slow.lib``)
and reported the worst slack. The script was not kept.

=========== ======================= ====================== ======================
level       hand-off views          finish stage           difference
=========== ======================= ====================== ======================
faenzal_pcs setup +0.9, hold +9.9   setup +1.5, hold +9.9  0.6 ps setup
pcs_port    setup -41.7, hold +12.2 setup +6.8, hold +12.7 MAC input budget
=========== ======================= ====================== ======================

Slacks are in ps at SS. The partition's worst path runs from
``mac_tx_elec_idle_1`` into ``u_lane1/u_tx_coder``. Commit ``0f49fe8`` raised
the partition's MAC input budget from 540 to 590 ps after r06 was built, and
the hand-off SDC is written from the current constraint files, so the r06
database reads 50 ps less on those paths. The rebuilt partition is timed
against 590 ps.

Not checked
-----------

- The views at the typical and fast corners and in the modes other than func
  were written but not read back.
- The LEF views were not loaded by a placer other than the flow's, and the
  SDC files by no tool other than OpenROAD.
- DRC and LVS of the GDS are left to the sign-off runs of each level.
