r14: receive-path and APB handshake repairs, in RTL
===================================================

Release 1.1's RTL lost or corrupted received data in nine cases and could
hang the register bus after a reset of one domain. Run r14 repairs them in
``rtl/``, adds a bench stage or check for each, and lays the partition out
once as a first look at the new RTL. The repairs are not laid out as a
release yet, and neither level has been through a whole sign-off run on
them.

Repairs and their tests
-----------------------

Each row names the repair's commit, the stage or check that tests it, and
what that test gives on release 1.1's RTL (``rtl/`` at ``e1d2b3c``) with
the r14 bench of ``37a094e``. On the repaired RTL every stage passes.

==== ======================================= ========= ============================================ ===================================================
#    fault                                   repair    test                                         on release 1.1's RTL
==== ======================================= ========= ============================================ ===================================================
1    held lane loses its last words at a     40e24a2,  no drop tolerance for a lane that loses      ``rates``: 2 to 39 symbols lost at each burst end
     loss of lock                            9f9b908,  lock without a lane reset; held words        of a skewed link; ``resets``: held words stage,
                                             83a0bde,  stage (Gen1 to Gen4, and a Gen4 burst cut   4 errors; ``power_states``: one word per lane at
                                             8a25e0f   by a rate change)                            the Gen4 to Gen3 change
2    128b/130b SKP sets of other than 16     088fbea   SKP length stage (4, 8, 16, 20 0xAA at       858, 214, 214 and 352 errors at Gen4, 136 at Gen3
     symbols                                           Gen4, 8 at Gen3)
3    opposite SKP adjustments of the two     22603e9   opposite SKP stage (``eq_errors``, Gen4,     passes at depth 8 and 10 (no failing test; see
     elastic buffers                                   56 to 80 bits of skew, 0 and +/-300 ppm)     Known weaknesses, Opposite SKP adjustments)
4    short burst never read                  cce5d2c   late lock stage (``rates``)                  ``the EIOS that gave the lane its only lock of
                                                                                                    the burst did not reach the MAC port``
5    K28.5 across an idle gap                3a307c9   split comma stage (``rates``)                ``first word febc K 11 of a burst after
                                                                                                    electrical idle ... expected the COM``
6    alignment on markers of an ended burst  40e24a2   drained burst stage (``resets``)             7 errors (``port 0 aligned while lane 0 delivers
                                                                                                    symbol 129 of a burst that ended``)
7    8b/10b pairing with the previous TS1    40e24a2   lane reset stage (``resets``), TS1s with     8 errors (lane 5 one TS1 ahead of lane 4)
                                                       counting N_FTS
8    APB handshake qualified by the other    d8136cc   ``make check-reset-crossings``               fails on 20 ``apb_regs`` registers
     side's asynchronous reset
9a   underflow status after a drain          69ae248   drain underflow stage (``rates``)            ``status 6 on word 00bc, in a burst that reached
                                                                                                    the receiver 62 cycles after the last one``
9b   error status on the wrong word          40e24a2   status stage (``rates``, lanes 0 to 5        8 to 13 errors at each skew
                                                       symbols apart)
==== ======================================= ========= ============================================ ===================================================

Two faults of the repairs themselves were found while they were merged and
are repaired in the same run:

- A release of the hold (a hold past the stored words) at 8b/10b let the
  steps already in flight move the position again after its reset, so a
  lane could step below no hold and stop delivering. The skew walk of
  ``rates`` lost 261 symbols of lane 2 (``83a0bde``).
- At a change from Gen4 to Gen3 with the line active, the decoder made the
  second word of an entry read at Gen4 wait a cycle, and the next entry two
  cycles behind it overwrote it. One word per lane was lost in
  ``power_states`` and in the held words stage (``8a25e0f``).

Sign-off's ``faults`` check plants ten of these faults again from
``tests/faults`` (every row but 3 and 8, with the two above) together with
the release 1.1 ECO's planted behaviours that still apply.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on commit
``e6197ae`` (lock is not compared outside the project):

============ ================= ===================== ==================== =======
level        bench             lines, branches       mutants (all, ctrl)  result
============ ================= ===================== ==================== =======
pcs_port     17 of 17          99.7%, 99.3%          27 of 30, 17 of 20   pass
faenzal_pcs  24 of 24          99.7%, 99.4%          27 of 30, 17 of 20   pass
============ ================= ===================== ==================== =======

Before the SKP stages of ``2d7cf38`` the top caught only 13 of 20 control
mutants (survivors 97, 98, 102, 106, 108, 110, 112). The stages lengthen
one lane's SKP sets at a time on the held and the unheld lane of ports 0 to
3, at Gen2 and Gen3, and catch 97, 108, 110 and 112. The survivors are
listed in Known weaknesses, Mutants. The twelve runs take about 51 to 55 s
together on this machine, over sign-off's 40 s guidance.

``signoff run --only faults`` on the partition (bench of ``f90499b``):
13 of 14 planted faults fail the bench. The fourteenth, the 1.1 ECO's
aligner drop, no longer builds on the repaired aligner (``Duplicate
declaration of signal: 'clear_q'``) and left the list.

Partition layout
----------------

``make pcs_port-route THREADS=4`` on ``8a25e0f`` (the repaired RTL):

========================= ============ ============ =========== ============
stage                     setup SS     hold FF      cells       note
========================= ============ ============ =========== ============
clock tree                +26.2 ps     +2.7 ps      35,329      52.1%
global route, repaired    -6.9 ps      +7.2 ps
detailed route                                                  0 DRC, 0 antenna, 4,136 s
repair stage (eco)                                                150 hold buffers, 0 DRC
finish                    +5.2 ps      +9.3 ps      34,970      51.9%, 161 SLVT
========================= ============ ============ =========== ============

Synthesis gives 31,674 cells (release 1.1: 30,358 at ``DESKEW_DEPTH`` 8).

Not run
-------

- No whole sign-off run at either level on the repaired RTL. The top's
  layout on the repaired partition was started and not finished.
- No own check of ``make signoff`` on a layout of the repaired RTL.
- Fault 3 has no test that fails on release 1.1's RTL.
