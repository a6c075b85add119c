Known weaknesses
================

Release 1.0 of Faenzal-PCS is the layout of run r11 (commit ``f367736``).
Release 1.1 is a functional ECO on that layout. It changes how the aligner
stores the tail pair at an 8b/10b loss of lock and when the deskew takes a
pair of markers after a new lock, and it comes with a revised testbench.
Probes of the design, the testbench and the sign-off checks found the
weaknesses below. Where release 1.1 fixes one, its section says so, and the
others are left in place.

Receive path
------------

Last codes of an 8b/10b burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 8b/10b the aligner takes a code pair when the next PHY word arrives. A
pair that lies wholly in the last PHY word before electrical idle is taken
instead by the flush at the loss of lock, as the tail pair. In release 1.0
the tail pair kept a code only when it was IDL, so that the end of the EIOS
was stored and the padding behind it was not. A burst that ended in data
codes at line bit offset 0 or 10 to 19 therefore lost the last data code or
code pair in its last PHY word.

Release 1.1 fixes this. The tail pair keeps each wholly received code that
is not zero. The PHY fills the last word with zeros behind the last line
bit, and no 8b/10b code is zero, so the data codes are kept and the padding
is never stored. A loss of lock just after a word strobe still loses codes
(Loss of lock after a word strobe).

Loss of lock after a word strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1, when lock is lost within two recovered-clock cycles after a
PHY word strobe, the aligner drops the code pair still in its pipeline and
skips the tail pair, because the flush takes the tail pair only when no pair
is in the pipeline. Up to three codes received before electrical idle are
then lost. This breaks the rule that the words received before the loss are
still delivered (Faenzal-PCS interface, Alignment).

The ``idle`` run with ``+squelch`` shows it on 11 of seeds 1 to 20 (2, 5,
6, 7, 8, 10, 12, 13, 15, 19 and 20), each with one error on lane 0 at cycle
14135 or 14143. Sign-off's bench check runs it on the default seed, which
passes. The fault is not fixed in release 1.1.

The pair goes through three pipeline stages (``s1_valid``, ``s2_valid``,
``pair_valid``), the flush comes in the first cycle of ``clear``, and
``clear`` also empties the next stage, so a pair in any stage is dropped, and
the tail pair is skipped because ``tail_ready`` needs all three stages
empty. A dropout 0, 1 or 2 cycles after a strobe lands in one of them. On
seed 2 lane 0 lost codes at three dropouts (aligner cycles 12446, 13207 and
13967, read with a monitor bound into the aligner), and the bench reports
only the last of them, so the squelch chatter stage does not check every
code that the lane received before a dropout. A draft fix, kept outside the
repository, keeps the pair in flight and delays the flush until the pipeline
is empty. It passed all twenty seeds and the ``rates``, ``partial``,
``workload`` and ``resets`` runs in RTL, but it changes the next state of
most of the aligner's output and carry registers, and it is not in release
1.1.

The own power-ratio check meets it on release 1.1's netlists (run r12). Its
``idle`` activity run, on the default seed but with both levels as gate-level
netlists, fails at the same place as seeds 2 and 5 of the RTL run::

    [14143.500 ns, cycle 14143] ERROR lane 0: symbol 1459 is 02 K 0, expected f7 K 1

(seed 2 of the patched RTL: ``09 K 0, expected 5c K 1``; seed 5: ``75 K 0,
expected f9 K 0``, both at cycle 14143, symbol 1459). The error lies after
the activity window (cycles 143 to 1643), but a run with a functional error
gives no valid activity, so ``check-power-ratios`` fails on the ECO'd design.
The run stays as it is and the check stays failing until the aligner is
fixed.

Hold after a new lock
~~~~~~~~~~~~~~~~~~~~~

In release 1.0, a lane that locked again at 8b/10b while its partner lane
kept lock, with its COM one symbol ahead of the partner's COM in the same
word slot, was held back by a symbol it never delivered. The port was then
aligned for four cycles, in which the partner lane delivered a word and the
lane none, and dropped the alignment with the lane's COM word. The interface
allows a fall in the cycle after such words, but the bench's deskew check
fails on them. The squelch chatter stage met this when its SKP sets went to
both lanes, and the bench of release 1.0 sent them into lane 0 only.

Release 1.1 fixes this. No pair is taken whose hold would start at a symbol
that the held lane never delivered, and the port aligns on the next pair
(Faenzal-PCS interface, Deskew and alignment status). The squelch chatter
stage of the 1.1 bench sends its SKP sets into both lanes again.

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
check the count of words dropped against the lane's hold.

Unequal SKP sets on port 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

One seed of the ``rates`` run, while the skew walk was being built, showed
port 2's aligned lanes delivering SKP sets of 1 and 3 symbols, after which
the port lost alignment. That seed was not found again. Seeds 1 to 1000 of
the present ``rates`` run, the skew walk run on port 2 as well (60 seeds)
and one lane into port 2 stopped early (30 seeds) showed no aligned port
delivering unequal SKP sets, and the cause is not traced.

The bench had accepted that loss of alignment, since words that disagree are
a listed cause. It now compares the SKP set lengths of an aligned port's two
lanes, so a repeat fails the run.

Symbol checks in the squelch chatter stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the bench of release 1.0 the squelch chatter stage turned off port 0's
symbol checks while it ran. The stage was written before the checker's
take-up after a loss of alignment was fixed, and it judged only the first
word of each new lock. The bench of release 1.1 runs the stage with the
checks on.

Table files of the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``partial`` run failed on the RTL when it was built with the activity
runs' options (``tests/power_trace.vlt``, SAIF tracing, C++ at -O0). From
cycle 1892 the SDS and SKP symbols that come from the template SRAM read as
00, while the plain RTL build and the netlist builds of the activity runs
passed.

The cause is in the bench, not the RTL. The bench read its table files
relative to the working directory, so a run started outside the repository
root loaded zeros and failed. The build options play no part. The bench of
release 1.1 fails at once when a table file cannot be opened.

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

Sign-off checks
---------------

Partition current in the top's IR check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff``'s IR check takes each partition's power in where each of its M6
supply pins crosses the partition's middle. The top's figure therefore
gathers the partition's current at a few points and leaves out the
partition's own drop, which the partition's run judges (0.55% in r10). The
two add, within the 1.8% and 0.6% shares of the plan.
