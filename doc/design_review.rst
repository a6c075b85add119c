Faenzal-PCS design review
=========================

The plan was worked through against the requirements with concrete cases, in
two readings, before design work started. Each row below is a fault shown by
a failing case, with its fix and the testbench run (``faenzal_tb``,
``+test=NAME``) or flow run that covers it. The plan, the interface note and
the architecture carry the fixes.

At the release run r11 every testbench run named in the last column passes
in sign-off's bench check at both levels (bench of ``f367736``), and ``make
regress`` passed every run on seeds 1 to 20 with the bench of ``0db2532``
(``eq_errors`` and ``rates`` also with the later stages of ``677a979`` and
``057e187``). The four-state reset check, the power ratios with the L1.2
lanes' resets held, the SRAM enable counts and the floorplan check pass on
the r11 netlists and layouts (``runs/r11_release.rst``, ``doc/power.rst``).
Cases that a row names as not built stay so.

Release 1.1 (functional ECO 1, ``runs/r12_eco1.rst``) keeps every run named
below and adds stages to ``rates`` (bursts ending in data codes at each line
bit offset) and ``idle`` (SKP sets into both lanes in the squelch chatter
stage with port 0's checks on, and no log SRAM clock edge over the idle
window). On the patched RTL, sign-off's bench, coverage and mutant checks
pass at both levels, and the bench fails on each release 1.0 behaviour
planted again.

First reading
-------------

==== ============================================================ ======== ============================================================ ===============================================
id   failing case                                                 severity fix, or reason for none                                      covered by
==== ============================================================ ======== ============================================================ ===============================================
R1   Port 0 equalizes at Gen4 x2 and both lanes complete a        high     One port request carries both lanes, the engine checks both  workload (both lanes in one block, zero skew,
     request in one cycle. With one request per port, lane 1               lanes in one cycle and answers both at once. Each log queues ``bench_eq_loop_cycles`` at most 11);
     waits for lane 0 and reaches its PHY port at edge 16, and             at least four records. The protocol model has two lanes per  eq_contention (four ports, both lanes, at most
     four ports at once give 19 instead of 13.                             port.                                                        13)
R2   ``core_rst_n`` held for 1,000 cycles while register groups   high     Every clock gate is open while its domain is in reset and in reset_sweep (random start, every gate closed);
     or a port root gate are closed: no edge reaches the flops,            ``mbist_mode``. Root-gate enable flops reset to open. Reset  four-state reset check (Icarus)
     so their synchronous reset never acts.                                minimums count synchronizer stages, two gate edges and the
                                                                           deepest reset pipeline.
R3   Lane 5 loses CDR lock and its clock stops during the lane    high     The lane's core side is held in reset by the lane reset      resets (lane reset with ``phy_rx_clk_5``
     reset. The core side leaves reset first, reads a false fill           synchronized into ``core_clk`` and released only when the    stopped, restarted after release)
     from the stale write pointer and then sees a multi-bit jump           lane reports ready, after recovered-clock edges have
     when the clock restarts.                                              cleared its pointers.
R4   An APB reset pulses while a template write waits for a       high     Four-phase level handshake. Each side's reset is             resets (``apb_presetn`` in each cycle of a
     slot. With a toggle handshake the next write is reported              synchronized into the other and clears both halves. The core transfer; ``core_rst_n`` during a transfer;
     done and never runs.                                                  answers PSLVERR while in reset and captures address and data first access after each reset)
                                                                           on accept.
R5   Ordered sets inserted after the scrambler and gearbox go     high     Sets are inserted on the symbol side ahead of the encoder    rates (Gen1 to Gen4 sets bit for bit against
     out unscrambled, are block-aligned in one block in eight,             and scrambler, with a per-symbol scramble bypass. 8b/10b     the model, disparity on sets; port 1 transmit
     and 8b/10b sets stored as codes have the wrong disparity              templates take K flags by a fixed rule.                      looped into port 0 receive to train)
     half the time.
R6   Lanes 2 and 3 carry DisplayPort. A ``core_rst_n`` pulse      medium   During a core reset the grant and the select follow the      handover (``core_rst_n`` with a lane granted
     resets ``alt_gnt`` and ``phy_lane_sel`` and takes the lanes           synchronized request.                                        and in traffic)
     away mid-frame.
R7   With back-to-back Gen4 TS1s on both lanes APB gets one       medium   Two template banks. APB writes only the bank that no lane    registers (template writes during continuous
     slot in 65 cycles per port, half the stated figure, and a             sends from, both lanes sample the bank at each set start,    TS1s on both lanes; every set wholly old or
     write between the two lanes' reads of one word makes them             one read serves both lanes on the same set. The worst PREADY new; PREADY wait at most 25 ``apb_pclk``)
     send different symbols in one block.                                  wait is stated (25 ``apb_pclk`` cycles).
R8   A locked cell limit of 1.5 times the estimate would pass     medium   Not adopted. Synthesis settings alone move the count by      trial synthesis record in runs/ (counts against
     66,000 and 36,000 cells, which cannot be placed in the                about half, so the locked figure is a ceiling at twice the   22,000 and 12,000); floorplan check script
     planned outlines.                                                     estimate. Outline and utilization are held by the floorplan  (utilization, outline)
                                                                           check in CI and a die-area goal at RTL freeze.
R9   Choosing ``DESKEW_DEPTH`` from the cell count could raise    medium   Partly adopted. The skew to absorb is derived (at most 7     workload (skewed lanes at the maximum skew of
     it to 24, about 1,100 flops, with no gain in skew                     entries) and every depth from 8 to 24 covers it. The depth   each rate plus one SKP adjustment); trial
     tolerance.                                                            is still set from trial synthesis, as required, and the      synthesis record in runs/ (depth choice)
                                                                           choice is recorded with both figures.
==== ============================================================ ======== ============================================================ ===============================================

Second reading
--------------

==== ============================================================ ======== ============================================================ ===============================================
id   failing case                                                 severity fix, or reason for none                                      covered by
==== ============================================================ ======== ============================================================ ===============================================
S1   The MAC requests SDS at Gen4 and the set goes through the    high     SDS comes from template slot 13 and every SDS symbol         rates (SDS then data at Gen3 and Gen4, checked
     scrambler like data, so the partner never recognizes it               bypasses the scrambler and descrambler while the LFSR        by the model's receiver)
     and never enters the data stream.                                     advances.
S2   Replayed TS1s keep the template's parity bit after lane and  medium   Symbol 9 bit 7 is computed after patching. The transmit      rates (TS1 and SKP fields against the model);
     coefficient patching, and replayed SKP sets carry the                 coder inserts the live LFSR and data parity into the last    eq_errors (injected parity and SKP field
     template's LFSR and parity, so the partner counts errors              three SKP symbols, and the receive side checks them.         errors counted)
     on every set.
S3   A port in L1.2 has its root gate closed. A lane handover or  high     ``lane_handover`` runs on the free-running core clock, and a power_states (handover and template access in
     an APB template access then waits for edges that never                pending template access opens the root gate until it         L1.2, completing without leaving L1.2)
     come, and the APB bus hangs.                                          completes, without leaving L1.2.
S4   Port 0 at Gen4 with lane 1 three words behind lane 0. With   high     One request outstanding per lane, with per-lane valid bits   workload (skewed lanes, ``bench_eq_loop_cycles``
     one outstanding request per port, lane 1's request waits              on the request and response; the engine still grants one     at most 11); eq_contention (skewed lanes, at
     for lane 0's response and reaches its PHY port after more             port per cycle.                                              most 13)
     than 11 cycles.
S5   A core reset of minimum length ends while the APB side       high     After its reset the core side accepts no request until it    reset_sweep (minimum-length core reset in each
     still holds the request level of a write. The core sees a             has seen the request level low, and the core reset minimum   cycle of an APB write; write performed at most
     new request and performs the write again.                             includes the APB synchronizer and handshake clearing (50     once)
                                                                           cycles).
S6   In L1.2 the PHY asserts ``phy_rx_rst_n`` on loss of CDR      medium   A lane reset forces the gate open for 16 core cycles only,   power_states (CDR loss in L1.2, lane ready only
     lock with the clock running. Forcing the gate open for the            then gate control returns to ``port_power``.                 after wake); idle and partial activity runs with
     whole reset keeps the recovered-clock domains clocking and                                                                         the L1.2 lanes' resets held through the window
     breaks the idle budget.                                                                                                            (power ratios, no SRAM enabled; power note)
==== ============================================================ ======== ============================================================ ===============================================

Protocol model
--------------

The equalization protocol models (Faenzal-PCS plan, Equalization protocol
model) gave the failing cases below, each from a variant of a model that
breaks one rule. Each case is built by the testbench run named in the last
column, which checks the outcome at the pins and in the equalization log.

==== ============================================================ ======== ============================================================ ===============================================
id   failing case                                                 severity fix, or reason for none                                      covered by
==== ============================================================ ======== ============================================================ ===============================================
M1   Port 0's side is reset in cycle 4 with the request of its    medium   The port and the engine share ``core_rst_n``, whose 50-cycle eq_contention (core reset in each
     lane 1 in the partition output register, so the engine takes          minimum outlasts the loop, so no response survives a reset.  cycle of a contended request, then
     it and it waits behind ports 1 to 3. The response reaches             A reset of the partition alone would need a drain of 8       ``phy_tx_coeff`` at 0x00600 and no response)
     port 0 seven cycles after the reset, after a drain of 6               cycles.
     cycles has ended.
M2   Port 0 lane 0 completes in cycle 1, port 0 lane 1 and port 1 low      None needed. The contended limit of 13 is reached, and a     eq_contention (13 reached by port 3;
     in cycle 2, and ports 2 and 3 in cycles 3 and 4. Lane 0 is            limit of 12 fails.                                           lanes one cycle apart not built, below)
     granted alone, and lane 1 waits for ports 1 to 3 and reaches
     ``phy_tx_coeff`` after 13 cycles.
M3   Port 0 lane 0 and port 3 complete in cycle 1, port 0 lane 1, medium   Round robin, starting after the port last granted.           eq_contention (logged latency of every
     port 1 and port 2 in cycles 2 to 4. With fixed priority port                                                                       port, not only port 0)
     3 waits four cycles or more.
M4   Port 0 lane 1 completes one cycle after lane 0 and is        high     Set before clear. A grant clears only the lanes it takes,    eq_contention (skew of 0 to 3 cycles
     captured at the engine input register in the cycle lane 0 is          and a lane captured in the grant cycle waits for the port's  between the lanes, each lane answered exactly
     granted. A grant that clears the whole port loses it, and             next grant.                                                  once)
     lane 1 is never answered.
M5   Port 0's phase timer expires in the cycle its lane 0 request high     Expiry changes no request. A response and ``eq_timeout`` in  eq_contention (``EQ_P2_TIMEOUT``
     is captured at the engine input register. An expiry that              one cycle both take effect.                                  shortened to expire in each cycle of a request,
     flushes the port's requests leaves the lane unanswered.                                                                            response and ``mac_eq_timeout`` checked)
M6   Port 1 lane 1 is handed over with a request outstanding,     high     The request completes normally, and the lane requests again  handover (handover in each cycle of a
     returned, and sends again before the first response. If the           only after its response, even when it is returned to PCIe    request, then return and an immediate request,
     handover frees the lane, the engine gets a second request             first.                                                       which leaves only after the first response)
     for a lane it still holds.
M7   Port 1's side is reset with a request of lane 1 outstanding, medium   As M1.                                                       resets (core reset during a request,
     and the lane sends again before the old response. Without a                                                                        then a new request at once, coefficients
     drain this is a second request on a busy lane, or the old                                                                          checked after its response)
     answer is applied to the new request.
M8   Port 1 lane 1 sends a request, port 1 starts L1.2 entry and  high     Entry starts only with no request outstanding, and no        power_states (L1.2 requested in each
     the root gate closes before the engine answers. The response          request is sent from the start of entry until the port is    cycle of a request, CLKREQ# released only after
     is lost and the lane stays busy.                                      back in L0.                                                  ``phy_tx_coeff`` has taken the response)
M9   Port 1 lane 1 sends an illegal request and port 1 is reset.  high     Every request is answered exactly once, an illegal one with  eq_contention (illegal requests, a
     An engine that drops it never answers, and after the drain            reject set and the coefficients unchanged.                   preset above 10 and each legality rule,
     the lane requests again with the first still unanswered. An                                                                        answered with reject set and ``phy_tx_coeff``
     engine that never grants illegal requests leaves the lanes                                                                         unchanged)
     busy for ever (M10).
==== ============================================================ ======== ============================================================ ===============================================

The M2 case exactly, with the lanes of port 0 one cycle apart, cannot be
built from the pins. A 128b/130b buffer entry holds two words, so the two
lanes' completing reads come an even number of cycles apart at every skew
(odd only across the frame's idle cycle, where 3 and 5 were seen). The run
reaches the contended latency of 13 on port 3 and 12 on port 0 lane 1 with
the lanes two words apart, and the protocol model covers the one-cycle case.
