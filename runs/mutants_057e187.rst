Mutants after the bench stages of 057e187
=========================================

Two stages went into the end of the ``rates`` run after the release run r11
was started, each aimed at a mutant that had survived the bench of
``f367736``. The RTL and the flow are unchanged, so r11's layouts stand; the
function checks were run again on the new bench, with no layout.

- Elastic-buffer overflow (``8dee1ba``). Port 1 sends counting data at Gen2
  into port 0, which stays at Gen1, so port 0's elastic buffers are written
  twice as fast as they are read. While port 0 is aligned, the count on each
  lane may jump only at a word with status 5. This catches the top's
  mutant 12, which sets bit 0 of the write side's copy of the read pointer in
  port 0 lane 0's buffer, so that a write into a full buffer overwrites an
  unread entry. Port 0's recovered clocks run 3% slow in this stage, far
  beyond the 300 ppm of the interface. At 300 ppm the overflows met the read
  cadence at one phase only, and the mutant was not caught.
- 8b/10b loopback (``057e187``). Port 2 loops its own words back at Gen2,
  with 30 data words ahead of the first SKP set, and the first word that each
  lane delivers must hold that set's COM. Port 3 receives the same line
  under the usual checks. This catches the top's control mutants 104 and 111.

Both levels were run with ``signoff run CONFIG --only
design,bench,coverage,mutants -j 4``, on a copy of ``f367736`` and on
``057e187``. All four checks pass in each run.

=========================== ================== ==================
mutants caught              ``f367736``        ``057e187``
=========================== ================== ==================
top, all 30                 26 (3, 10, 12, 26  27 (3, 10, 26
                            survive)           survive)
top, 20 in control logic    14                 16
partition, all 30           28 (8, 28)         28 (8, 28)
partition, 20 in control    17                 17
=========================== ================== ==================

From the top's run on ``057e187``::

    PASS  mutants      2 of 2 items passed, 1763 s
    note: survivor 3 (all): rtl/eq_log.sv:128: 'record_next | (|record_valid)' stuck at 1, in the logic of u_log_b.busy
    note: survivor 10 (all): rtl/rx_decoder.sv:852: bit 1 of the value after 'second_wait <= 1'b0;' stuck at 0 [...]
    note: survivor 26 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_port3.u_port_power.handed_count

The changed ``rates`` run passes on seeds 1 to 20 in the RTL build, and the
twelve runs took 32.5 s together at the top and 31.3 s at the partition.
Seeds 1 to 6 of ``rates`` fail with mutant 12 on. The other runs do not
reach the new code and were not run on other seeds.

Not run on this bench: sign-off's gate-level simulation (``gatesim``) on the
r11 netlists, the lock check, the flow steps and a full ``make regress``.

The survivors that remain, and why no check within the interface note
catches them, are listed in the README. Lengthening port 2's SKP sets during
the skew walk, aimed at the control mutants 96, 102 and 107, caught none of
them and was not kept.
