Bench fixes before the final sign-off run
=========================================

This record covers the testbench only, at the RTL, with no flow run. The
bench of ``1e10f7c`` was run on seeds 1 to 20 of each of its twelve runs
through the ``sim-RUN`` targets of ``make``, three simulations at a time,
with ``+seed=N`` in place of each run's own seed (the idle run keeps
``+squelch``). The same sweep was run on the bench of ``0f49fe8`` for the
before column.

Causes and fixes
----------------

- 8b/10b take-up after a loss of alignment. A new stage at the end of the
  ``rates`` run restarts ports 0 and 1 at Gen2 after the skew walk, port 0
  behind a late squelch exit, and stops both once they are aligned. Each
  port loses its alignment as one lane reaches electrical idle with words
  held back. The checker of ``0f49fe8`` failed this on all 20 seeds. On
  lanes 1 to 3 it opened the SKP set on the take-up word without counting
  that word's removal status, and on lane 0, whose dropped words held a COM,
  it resumed at that COM rather than at the one delivered (``5f26550``)::

      ERROR lane 2: SKP set of 2 symbols (3 sent) with adjustment statuses add 0 remove 0
      ERROR lane 0: symbol 75 is a3 K 0, expected 8d K 0

  The checker now takes the lane up at the first COM whose preceding
  symbols, SKP left out, are those delivered since the fall, and counts the
  take-up word's status in its set (``d43afb5``). This is the fix that an
  earlier probe passed on 60 seeds, applied unchanged.
- Port 2's unequal SKP sets in ``rates``. The seed was not found again.
  Seeds 1 to 1000 of the ``rates`` run with the fix above, and two probe
  variants (the skew walk on port 2 as well, 60 seeds, and lane 6's
  transmitter stopped early into port 2, 30 seeds), showed no aligned port
  whose two lanes delivered a SKP set with different lengths, and no loss of
  alignment that the bench did not explain. The bench recorded each set's
  length but never compared the lanes, and it accepts a loss of alignment
  after words that disagree. It now compares them (``1e10f7c``). A probe
  copy that takes one lane's length one higher fails ``workload``,
  ``partial``, ``rates`` and ``eq_contention`` on seed 1, at both codings.
  No RTL fault was found, and the cause stays open in the README.
- ``power_states`` after the Gen4-to-Gen3 change. The design delivers the
  start and the first words of the block that was arriving when
  ``phy_rate`` changed, which the interface note allows (words received
  before the loss of lock are still delivered). The reference had only
  whole blocks::

      ERROR lane 0: block start ade7 with no block sent

  At a 128b/130b rate change the reference now keeps that block with the
  count of its words wholly received. The checker lets it be left out or
  end after at most that count (``9d5a459``). On seeds 1 to 20 the cut
  block held 2 or 3 whole words, and the design delivered 2 of 3 or none of
  2. A probe copy with the count two words short fails on the 12 seeds
  where words were delivered.
- ``eq_contention`` reaching 13. A port reads its elastic buffers on every
  second cycle of its own frame, and the frames restart at a rate change.
  The four ports had changed rate at different times, and their receive
  clocks drift 600 ppm apart, so the four completing reads met in one cycle
  only on some seeds. Before its last configuration the run now changes the
  rate of all four ports in one cycle, runs the receive clocks at the core
  frequency and starts every burst at one line bit offset. With the grant
  pointer on port 0, port 3 then reaches 13 behind the other three. The
  guard asks for 13 in each of the four rounds (``a8524f9``).
- ``make sim`` ran the idle run without ``+squelch``, unlike the designs'
  run lists, so the squelch exit stage ran only under sign-off
  (``595d584``).

Results
-------

Passing seeds out of 20 for each run:

============= ============ ==============
run           ``0f49fe8``  ``1e10f7c``
============= ============ ==============
workload      20           20
idle          20           20
partial       20           20
rates         20           20
eq_contention 14           20
eq_errors     20           20
resets        20           20
reset_sweep   20           20
handover      20           20
power_states  8            20
registers     20           20
bist          20           20
============= ============ ==============

Failing seeds before: ``eq_contention`` 3, 7, 14, 15, 18 and 20 (no
request reached the contended latency of 13); ``power_states`` 2, 4, 6, 8,
9, 11, 12, 14, 15, 16, 19 and 20 (block start with no block sent). The
``rates`` column of ``0f49fe8`` lacks the new stage, which that bench fails
on every seed. After, every run passes on every seed. ``power_states`` and
``eq_contention`` also pass on seeds 21 to 60.

``make sim`` passes the twelve runs in 26.7 s, with the figures unchanged
(16 line bits per cycle at Gen4, loop latency 10). ``signoff run
signoff/pcs_port.toml --only bench`` passes 17 of 17 items (110 s).

Not run or not checked
----------------------

- Coverage and the mutant checks were not run on the new bench. The
  ``power_states`` change accepts a cut block that the old bench rejected,
  and the new comparison and stage can catch more, so the mutant counts of
  ``db0fbce`` may move either way.
- At 8b/10b the take-up search looks up to 50 symbols ahead and does not
  check the count of words dropped against the lane's hold.
- A cut 128b/130b SKP set is not held to the word count, since the elastic
  buffer and the deskew change its length.
- The cut-block handling covers rate changes only. Other losses of lock at
  128b/130b (lane reset, handover, electrical idle in mid-block) keep the
  earlier checks.
