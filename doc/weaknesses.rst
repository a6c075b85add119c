Known weaknesses
================

The RTL in ``rtl/`` is release 1.1 with the receive-path repairs, which are
not laid out yet. The layouts are release 1.0 (run r11, commit ``f367736``)
and release 1.1, a functional ECO on it (run r13). Probes of the design, the
testbench and the sign-off checks found the weaknesses below.

Receive path
------------

Cases of an 8b/10b loss of lock that the bench does not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a loss of lock the aligner groups the code pair still in its pipeline,
waits until the pipeline and the last group are empty, and stores the tail
pair from the last PHY word. A K28.5 found in the cycle that clears lock is
taken and flushed, and sets the symbol boundary. The idle phase and new-lock
stages at the end of ``rates`` run electrical idle 0 to 3 recovered-clock
cycles after a word strobe, at each line bit offset, at Gen1 and Gen2. They
do not run:

- phases 4 to 7 after a strobe at Gen1, where words are eight cycles apart;
- a two-entry SKP write just before the loss at the nominal recovered clock
  (the SKP cases run the receive clock 3% slow so that SKP adds happen
  within the stage);
- a flush that waits past two word strobes. That none can rests on
  reasoning: Gen2 words are four cycles apart, and the flush waits for at
  most the three pipeline stages and one cycle of a SKP write;
- a new lock at another code boundary in the cycle of a loss, since the
  bench's line model keeps one code boundary per burst. The boundary update
  has no failing test.

No alignment on a burst that follows without a gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane keeps its deskew hold when the alignment ends at a loss of lock, and
at 8b/10b the hold shrinks only at a slot without an arriving word
(Faenzal-PCS interface, Deskew and alignment status). When the partner
starts a new burst before the elastic buffers have drained the old one
(about 16 words, 64 cycles at Gen2), each lane's words keep arriving in
every slot. The lane held back then still has its old hold when the new
markers arrive, and a pair that gives it less, or that would hold the other
lane, is not taken. At Gen2, and at Gen1 while the hold is an odd number of
symbols, the port stays unaligned for as long as the words arrive without a
gap, which can be the whole burst. Gen3 and Gen4 have cycles without a word
and clear the hold within a few words.

Removing SKP symbols from the held lane while it is unaligned would clear
the hold within a few SKP sets. It is not done, and no bench stage runs
this case, which was found by reading the RTL.

Register bank
-------------

Core reset pulse shorter than an APB cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB side sees the core reset through a plain two-stage synchronizer
that samples ``core_rst_n`` on ``apb_pclk``. A pulse shorter than one
``apb_pclk`` period can fall between two samples. If the core had accepted a
transfer, the pulse clears it while the APB side still holds the request,
and the bus then waits until an APB reset. The minimum core reset is 50 ns,
five periods, so only a glitch on ``core_rst_n`` can do this. The APB reset
has no such case, because the APB side's own reset drops the request for at
least two cycles, which the core sees.

Testbench
---------

Third request lost in the logging loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``eq_errors`` run loses lane 1's third request in the logging loop,
because the phase changes a few cycles before that request completes. The
design ignores the request correctly, but the request itself is not tested.

Receive clocks beyond the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rates`` run ends with a stress stage beyond the specification. Port 0
runs at Gen2 with both receive clocks 9,000 ppm fast, where the
specification allows 300 ppm. COM comes first in every received pair, and
every third SKP set is two symbols longer. The stage makes a skipped SKP
removal show within the run's length.

Checker take-up at 8b/10b
~~~~~~~~~~~~~~~~~~~~~~~~~

After a loss of alignment at 8b/10b, the bench's checker takes a lane up
again at the first COM whose preceding symbols match those delivered since
the fall, searching up to 50 symbols ahead. Unlike at 128b/130b, it does not
check the count of words dropped against the lane's hold. A
search that finds a COM behind lost symbols fails and names the first of
them, and a search that finds no COM fails too, but its message (``lead to
no COM within the hold``) does not name the symbol that was lost.

Lane reset stage
~~~~~~~~~~~~~~~~

The lane reset stage at the end of ``resets`` resets lane 5 for 8, 12 and 17
recovered-clock cycles in back-to-back TS1s at Gen1. Its TS1s are sent as
MAC data words, with N_FTS counting the sets, so a lane paired or taken up
one set off delivers a wrong N_FTS. Its limits:

- The reference takes the new lock only after the two-stage reset
  synchronizer, and only in ``lane_reset`` at 8b/10b. Lane resets at
  128b/130b and the other places that drive ``phy_rx_rst_n_<n>`` clear the
  reference at the release.
- The stage does not run port 1's TS1 replay (other stages do), and its SKP
  sets are identical.
- Which case each reset meets depends on the seed, and the reset timing is
  not swept.
- After a fall that drops held symbols, the checker can take the next COM
  for a repeat of the last marker. It still fails, but the count of lost
  symbols it gives can be too high (16 for 2).

Opposite SKP adjustments
~~~~~~~~~~~~~~~~~~~~~~~~

The plan sizes ``DESKEW_DEPTH`` for a hold of the receive skew plus two
opposite SKP adjustments (Faenzal-PCS plan, Deskew depth). The opposite SKP
stage at the end of ``eq_errors`` sends Gen4 data into port 0 with the
lanes 56 to 80 line bits apart, at 0 and +/-300 ppm, with fixed recovered
clock phases, and fails if no SKP set comes with opposite adjustments on the
two lanes. It sees such sets, but the hold never passed the skew plus 2
words in it or in several hundred swept cases, because each buffer's fill
stays within one entry of its centre at a SKP set. The stage passes with a
depth of 8 as with 10 and fails only at 6, so no test shows the depth of 8
failing. Its cases are tuned to the present buffer and aligner timing, and
the bench has no clock jitter or phase wander between lanes.

At Gen4 the bench's line skew (``loop_skew_bits``) acts in whole 16-bit
words, so the stage puts the rest of a skew into the later lane's bit
offset.

Unequal SKP sets on port 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

One seed of the ``rates`` run, while the skew walk was being built, showed
port 2's aligned lanes delivering SKP sets of 1 and 3 symbols, after which
the port lost alignment. That seed was not found again. Seeds 1 to 1000 of
the ``rates`` run of an earlier bench, the skew walk run on port 2 as well (60 seeds)
and one lane into port 2 stopped early (30 seeds) showed no aligned port
delivering unequal SKP sets, and the cause is not traced.

Words that disagree are a listed cause of a loss of alignment, so the bench
would accept it, but it also compares the SKP set lengths of an aligned port's two
lanes, so a repeat fails the run.

Mutants
-------

Partition mutant 28
~~~~~~~~~~~~~~~~~~~

The partition's mutant 28 (in ``lane_deskew``, lane 1's third 8b/10b
candidate keeps its valid bit when its word is not yet stored) is held to be
equivalent by reasoning and a probe only. It changes the candidate only when
lane 1 delivers a word in the cycle after a deskew slot. Both lanes' word
frames start from the port's core reset and restart on the port's rate
change, so their words always arrive in the same cycles. A probe found no
such cycle in 69 simulations (``runs/mutants_540a8d8.rst``).

Sign-off counts it, and mutant 8, as survivors. Mutant 8 is proved
equivalent by ``make prove-mutant8``, but sign-off's own proof of it stays
undecided.

Hold gap of lane 1 in the 1.1 deskew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the release 1.1 RTL the partition's control mutant 112 survives: in
``lane_deskew``, the pair-take term ``~hold_gap[1]`` stuck at 1. The squelch
chatter stage meets the new hold rule only with lane 0 locking again ahead
of lane 1, so lane 1's side of the rule is not tested. A stage with lane 1
locking again ahead of lane 0, its COM one symbol before lane 0's in the same
word slot, would test it; it is not built yet.

Partition mutant 30 of the r13 draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL patch of run r13, sign-off's draw of partition mutants changes,
and mutant 30 survives. Sign-off describes it as ``u_lane1.u_rx_decoder.
lfsr_seeded stuck at 1 in 'lfsr_seeded <= 1'b1;'``, in the logic of that
register (line 555 of ``rtl/rx_decoder.sv``, under ``e1_data[FIRST]`` at
128b/130b). The flag lets the SKP check compare a SKP set against the
scrambler. It is held to be equivalent by reasoning from the RTL only. The
flag is cleared only by the lane reset, and the first 128b/130b entry after
any block lock carries ``FIRST``, which enables the check by itself, so the
mutant differs from the design only before the first block lock after a
reset, when no 128b/130b entry reaches the check. An 8b/10b entry still in
the decoder's pipeline at a rate change is the one case that this reasoning
does not rule out. No probe was run.

Top mutants 10 and 26
~~~~~~~~~~~~~~~~~~~~~

Mutants 10 and 26 of the top survive the bench of ``057e187``
(``runs/mutants_057e187.rst``), and no check within the interface note tells
them apart from the design.

- Mutant 10 (in port 2 lane 1's ``rx_decoder``, bit 1 of ``rx_os`` cleared
  at 128b/130b between the two words of an entry) changes ``rx_os`` only in
  cycles where ``rx_valid`` is low. The deskew takes words only in cycles
  where a lane in use delivers one, so outside loopback the value never
  reaches the MAC port. In loopback it could appear only with
  ``mac_rx_valid_5`` low, where the port is undefined.
- Mutant 26 (in port 3's ``port_power``, lane 1's handover count loading 2
  instead of 0 in core reset) is held to be equivalent by reasoning. The
  count closes the lane's recovered-clock gate 7 cycles after a handover.
  The lane's gate hold, loaded in the same reset, keeps the gate open for 16
  cycles after release, and with either start value the count has settled
  before the hold ends.

Mutant 3 (in ``eq_log``, log B's clock-gate request held by its record term)
also survived that bench. It keeps log B's gate open in every cycle. Records
still reach the log in the same cycles, since the engine raises
``record_next`` a cycle ahead of each record, and an APB read of log B is
answered one core cycle sooner, within the stated bound of 12 ``apb_pclk``
cycles. The ``idle`` run of the 1.1 bench catches it, since that run checks
for clock edges at the log SRAMs on idle cycles.

Sign-off's proofs of mutants 3 and 26 do not finish on the top.

In the draw on the RTL patch of run r13 the top's control mutant 105 also
survives: in port 1 lane 0's aligner, ``s2_offset != offset`` stuck at 1 in
the candidate logic, so a K28.5 at the present boundary stores it as a
candidate. It is held to be equivalent by reasoning. A relock needs
``s2_offset != offset``, so such a candidate never causes one, and the next
K28.5 elsewhere replaces it as it would replace an empty one. Without lock
the flag is written only where lock is cleared, where the mutant changes
nothing.

Sign-off checks
---------------

Partition current in the top's IR check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff``'s IR check takes each partition's power in where each of its M6
supply pins crosses the partition's middle. The top's figure therefore
gathers the partition's current at a few points and leaves out the
partition's own drop, which the partition's run judges (0.55% in r10). The
two add, within the 1.8% and 0.6% shares of the plan.

Own checks
----------

What the reset crossing check does not see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-reset-crossings`` reads the RTL in function, with the scan and
BIST mode inputs held low, and crossings that exist only in scan or BIST
are not checked. It gives a clock to every flop, clock gate and macro pin
and knows the reset inputs, but the other inputs of the top have no clock
for it. A flop that sampled electrical idle, CLKREQ# or the handover
handshake without a synchronizer would therefore pass. A sync_2ff is
accepted whatever it carries, including a bus that is not Gray-coded and
whose bits can change in one cycle. A register of another clock that is
loaded through a mux selected by a synchronizer output passes, as the APB
request's held address and data and the core's read data and error do.
That is safe only while the handshake holds the register still, which the
check does not see.

Timing
------

Reset path through the grafted aligner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's constraints bound each asynchronous input (``core_rst_n``,
the PHY resets, electrical idle, CLKREQ# and the handover handshake) to
1 ns from the partition pin and keep no share of it for the top. In scan
modes the reset synchronizers pass the reset straight through, so the path
from the top's ``core_rst_n`` port runs through the top's port buffers and
into the partition's logic under that one bound. On the r13 ECO the
grafted aligner's cones sit on it: flat timing over both levels reads
-10.0 ps at SS in scan shift and scan capture, from ``core_rst_n`` through
189 ps of the top's buffers and 800 ps from there in ``u_port3``'s lane 1 (its input buffer, the receive
reset synchronizer bypass, released and grafted aligner cells and three slew
buffers of the repair) into its ``out_data`` registers. Neither level's
own timing sees it, since each gives the bound whole to its own part.
Release 1.0 and r12 passed on the same kind of path with +17.4 and +10.6
ps. A fix would budget the bound between the levels, or the partition's
repair would have to meet the flat figure (``runs/r13_aligner_drain.rst``,
Own checks on the ECO'd design).

Rebuilding
----------

Release 1.0's top on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced before run r13, and release 1.0 was built again at 7
threads from its own scripts. The partition came out as in r11 (finish +27.6
ps setup at SS, +3.3 ps hold at FF, 33,209 cells). The top matched r11
through its clock tree (placement +10.1 ps, clock tree +11.8, +10.3 and +5.2
ps, 16,109 cells) but not from its global route on: -94.8 ps setup after the
global route against r11's -102.4 ps, -0.1 ps after its repair against +3.4
ps (16,198 cells against 16,202), and at the finish +13.7 ps setup at SS and
+0.4 ps hold at FF with 16,414 cells, against r11's +28.7 ps, +4.7 ps and
16,439. A second run of the top's route stage on the same machine, from the
same clock-tree database, gave the same global-route figures, so the stage
repeats on one machine and differs between the two. The cause is not traced.
Release 1.0 as signed off is r11's layout; this build of the top has not
been through sign-off, and the ECO of run r13 starts from it. Its hold of
+0.4 ps left no room for the r13 partition's views: the top's edit read
-0.3 ps hold at FF, and r13's top repair put in 148 hold buffers, where
r12's top, on r11's build, needed none (``runs/r13_aligner_drain.rst``,
The top's ECO).
