=========================
Mattole-FWD Design Review
=========================

1. Method
=========

The plan was reviewed before design work, against the requirements and the
plan alone. Each finding is a concrete case, worked step by step through the
plan as it then stood, that fails. Every finding is fixed in the
specification, and each fix is covered by a testbench run, a Murphi model or a
check of the flow.

The testbench runs are named as in the Mattole-FWD Specification, section 13.1.
A flow check is one of the project's own scripts or the sign-off command.
Later work that changes the architecture is reviewed in the same way and added
here.

2. Findings on the plan
=======================

The findings on the plan as first written are listed below.

===  ==============================================  ========  ==========================================  ==================================
ID   Failing case                                    Severity  Fix                                         Covered by
===  ==============================================  ========  ==========================================  ==================================
R1   A flit for k destinations took 1 + k FIFO       serious   One read serves every destination whose     multicast, latency
     accesses because each destination read on its             pointer is at that entry, and the crossbar
     own. Two destinations gave 1/3 flit per cycle             copies it. Only a destination that has
     (5.7 Gbps), and a 3-flit packet to two idle               fallen behind reads alone.
     ports left after 15 cycles.
R2   Two 300-flit multicasts from two ingress ports  serious   Packets are 1 to 256 flits, so a head       model/fifo_pipeline.m; multicast
     to the same two egress ports. Each egress                 packet always fits in its FIFO. A longer    (two 256-flit multicasts crossing)
     locks one packet, neither FIFO can retire,                packet is aborted.
     credits stop and both ports wait for ever.
R3   An 8-flit burst in consecutive cycles held the  serious   A sender keeps the port rate of one flit    latency; bursts (storage and
     header's first read back to cycle 11, because             in two cycles. A burst is stored, and the   order)
     every write wins, and the header left in cycle            latency bound is stated for the port rate.
     18.
R4   Flits between the pins and the FIFO were not    serious   Each credit reserves a FIFO entry and a     model/credit_messages.m; bursts
     counted. With 13 descriptors used and 3                   descriptor until the entry retires or the   (single-flit packets against a
     single-flit packets in the pipeline, 3 more               flit is dropped, as refined by S2. Dropped  stalled egress, no write finds the
     credits went out and 19 packets met 16                    flits return their credits.                 FIFO or descriptors full)
     descriptors.
R5   A multicast head finished by one egress but     serious   Each destination has a done bit and stops   multicast (one destination out of
     not the other kept requesting the finished                requesting once it has read the end flit.   credits)
     port, was granted again and sent twice.
R6   A start flit before the end flit, or a sender   serious   An abort flag closes the packet and the     errors (start flit inside a
     that stops, left the egress locked on a packet            rewriter appends a 4-byte end flit with     packet, 257-flit packet)
     whose flits had gone out without an end flit.             err. Senders must end every packet.
R7   After a core reset alone the upstream partner   serious   Both ends of every link are reset together  core_reset (mid-traffic, access in
     kept its old credits and received 16 new ones,            by rst_n, and flits and credits during      the first cycle after)
     overflowing the descriptors, while the egress             reset are discarded.
     lost the downstream credits for good.
R8   A short presetn pulse left a stale acknowledge  serious   Both halves of the crossing are reset by    apb_reset; core_reset
     in the APB crossing, so the next access                   both resets. pready stays low until the
     completed without being performed. A core                 core half is idle. An access caught by a
     reset could complete a pending access without             core reset ends with pslverr and is never
     pslverr.                                                  performed.
R9   The kit's only clock gates are drive 1 and      serious   The approved-list script allows             flow check: approved list on the
     drive-1 cells are excluded from clock nets, so            sg13g2_slgcp_1 as the one drive-1 cell on   routed netlist, which must fail on
     the clock gate was both required and                      a clock net, because the kit has no other   a drive-1 tree buffer
     forbidden.                                                size.
R10  A separate CRC function for each end length     serious   Every engine shares one 16-byte step, with  flow check: fwd_crc32 cell count
     cost about 8,600 cells per engine, about                  a residue check after zero padding at the   in trial synthesis; errors and
     63,000 cells for six engines in a 32,000-cell             ingress and a backward step at the egress.  model self-test (every end length)
     design.
R11  Shifting through a reset synchronizer resets    minor     In shift the resets come from the pins,     flow check: scan shift simulation
     its domain during scan shift.                             and no chain ends on the first stage of a   through every chain
                                                               synchronizer.
R12  Tables power up random, so an unwritten stream  minor     Per-port enable bits, and no credit until   apb (no credit before enable)
     ID was forwarded with a random mask.                      software sets them.
R13  An end flit of 1 to 3 bytes leaves no room for  minor     It is forwarded with err set and without a  errors (short end flits)
     the inverted CRC.                                         new CRC.
R14  Counting throughput from cycle 0 includes the   minor     The window starts after the first flit      workload
     pipeline fill and reads about 494.                        leaves.
R15  Dropped single-flit packets can take every      minor     While an APB table access waits, the        apb (table access against
     lookup slot, so an APB table access never                 ingress issues no credit.                   back-to-back single-flit packets)
     completes.
R16  At the smallest egress depth the cell area may  minor     The south band and the street shrink        flow check: floorplan size and
     give a core below the 2,160 x 1,355 um that               first, and below that the macros are        utilization
     the arrangement needs.                                    rearranged.
R17  Sizing the core from the placed area leaves     minor     The core is sized from the cell area after  flow check: utilization of the
     out clock and hold buffers, so the routed                 clock tree synthesis and hold repair.       routed block
     block lands near 53%.
R18  The macro data inputs need about 1 ns of hold   minor     Budgeted in hold buffers at about 3% of     flow check: hold buffer area under
     at the slow corner.                                       cell area, and the bit masks are tied       8%; sign-off hold at both corners
                                                               high.
===  ==============================================  ========  ==========================================  ==================================

3. Second set of cases
======================

A second set of cases was worked through the plan after the fixes above. Each
one found a rule that the plan left open, and the rules that close them are
part of the specification (sections 3.3, 3.4, 3.5, 4.3, 4.5 and 7.2). The cases
are listed below.

===  ==============================================  ========  ==========================================  ==================================
ID   Failing case                                    Severity  Fix                                         Covered by
===  ==============================================  ========  ==========================================  ==================================
S1   Reads for one egress were admitted on free      serious   At most one read, or appended end flit,     model/fifo_pipeline.m; multicast
     buffer slots alone and could follow each other            per egress port in any two cycles, and a    and bursts with stalled egress
     across a packet boundary. During a link stall             read only while credits held plus free      ports; random
     the up to three reads still in the pipeline               slots exceed the reads in flight.
     landed on a full 4-flit buffer.
S2   Each credit reserved a descriptor until its     serious   A credit reserves a descriptor only while   model/credit_messages.m;
     entry retired, so a FIFO held at most 16                  its flit may start a packet. A flit that    model/fifo_pipeline.m; multicast
     flits. The two crossing multicasts of R2 then             does not start a packet releases it on      (two 256-flit multicasts crossing)
     deadlock as soon as they are longer than 16               arrival.
     flits, although both fit in 256 entries.
S3   Aborting at the 257th flit stored 256 flits     serious   The 256th flit without eop is not stored.   errors (257-flit packet); model
     and appended a 257th, so the egress sent a                The egress sends 255 stored flits and the   self-test
     packet longer than the 256 flits that the next            appended end flit, and later flits are
     hop accepts.                                              dropped up to the next start flit.
S4   A partner that pulsed credit in the first       serious   Every receiver waits at least 16 cycles     core_reset (credits from the 16th
     cycles after rst_n rose hit the egress while              after its reset ends before its first       cycle after reset)
     its synchronized reset still held, and those              credit, and the egress discards pulses
     credits were lost for good.                               while in reset.
S5   The tables are kept through a core reset, but   serious   The table input registers and the core      core_reset (tables read back after
     the registers on the macro pins were reset                half of the crossing are reset              a reset in mid-traffic); flow
     asynchronously. A reset asserted near a clock             synchronously from resets synchronized to   check: table input script on the
     edge moved the enable, write and address pins             clk, and their inputs come only from pins   synthesized and final netlists
     inside the setup window and wrote a random                and synchronously reset flops.
     entry.
S6   Two destinations of a multicast that start at   serious   The FIFO reads the entry of the             multicast (destinations that start
     different entries were served alternately, so             destination furthest behind, and that read  apart, with its throughput);
     the FIFO split its read cycles between them               serves every destination at the same        model/fifo_pipeline.m
     and the pointers never met. Each got a quarter            entry, so the pointers converge.
     of a flit per cycle.
===  ==============================================  ========  ==========================================  ==================================

The Murphi models have no reset, so S4 rests on the core_reset run alone, in
which every receiver starts its credits from the 16th cycle after the reset.

The table input script (``scripts/check_table_inputs.py``) traces every input
of each table macro back through buffers to the register that drives it. That
register must have its asynchronous reset tied off, and its functional input
cone must hold no flop with an asynchronous reset. On the synthesized netlist
it finds the three tables fed by 62 registers, with 49 flops in their cones and
none of them asynchronously reset. The final netlist has not been built yet.

4. Review of the clock-gating change
====================================

The clock gating of release 2.0 (Mattole-FWD Specification, section 12) was
reviewed once before design work, by one pass that was given the
requirements, the plan and the released RTL and flow scripts. Each finding
was checked against those files, and the plan was changed as the fix says.
The runs and tests named below are those of release 2.0. The locked
bench passed on the RTL and both netlists of runs 16 and 18, the own
tests of ``tests/gating`` and the scan shift simulation pass, and run 18,
the signed-off build, gives the clock-gating checks, the clock taps, the
power table, the die and the new clock mean (run 16, the first build, gave
them too and was not signed off). The findings are listed below.

===  ==============================================  ========  ==========================================  ==================================
ID   Failing case                                    Severity  Fix                                         Covered by
===  ==============================================  ========  ==========================================  ==================================
G1   The FIFO capture register cap_data and the      serious   The nine SRAM capture banks stay ungated,   locked bench runs on the RTL, the
     table result register table_result load every             and the specification gives the reason.     synthesized and the final
     cycle and count only with their valid, so the                                                         netlists; the clock stage's log
     first draft gated them. The clock stage taps                                                          line naming an ungated tap for
     each macro's A_CLK by climbing from the leaf                                                          every macro
     net of its capture registers, so the macro
     would take the gated clock. A header written
     at the edge after the pins gets no macro edge
     and is never stored, and no lookup or APB
     table write is sampled. RTL simulation and
     timing pass, and only gate-level simulation
     of the final netlist shows it.
G2   The first draft built a tree below each gate    serious   Gate copies stay among at most eight        worst clock-gating check at the
     and budgeted its enable one tree level (about             registers as sinks of the register tree,    slow and fast corners in the
     0.38 ns) ahead. A bank of 16 or more flops                as in release 1.2. Gated banks are chosen   release run record; the list of
     below a drive-1 gate needs two buffer stages,             from the slack of their enable cones on     ungated banks in the specification
     about 0.6 ns at the slow corner by the kit's              the release 1.2 database, with a
     Liberty and 1.2 ns measured in run 03, plus               registered enable where a cone is near the
     the gate's setup. The lookup's write data,                worst (the lookup's write data takes the
     gated by core_srst_n & apb_slot & apb_write,              registered APB request).
     has an enable cone from the loc_rx pins that
     kept 0.425 ns of slack in run 08, so it misses
     by about 0.27 to 0.87 ns.
G3   Gating mid_data by mid_valid itself loads it    minor     A free-running data register is gated by    locked bench runs on the RTL, the
     one edge late, so stage 2 of the rewriter                 the valid that enters with its data, the D  synthesized and the final netlists
     works on the previous flit.                               input of its valid bit.
G4   The macros already take their chip enable only  minor     The rule is dropped, and the macros'        per-unit power table in the
     for an access, and the FIFO pairs are busy at             24.9 mW is stated as fixed.                 release 2.0 run record
     the port rate, so a rule on macro enables
     saves nothing, and the 20 mW must come from
     the registers and their clock.
G5   About 3,000 hold multiplexers go, so the core   minor     The arrangement and pin order stay, and     flow check: floorplan; die and
     at 52% is about 2,360 x 1,475 um, and keeping             the macro and pin places are derived again  utilization in the run record
     the macro and pin places of release 1.2                   for the new core.
     contradicts the smaller core.
G6   A gate's delay raises the mean clock arrival,   minor     The integration notes give the new mean as  Mattole-FWD Integration Notes,
     and the chip clocks its link registers at its             a change of the hand-off.                   clock section
     pin arrival plus the block's mean. A chip kept
     at the mean of release 1.2 loses that shift on
     input hold, where the block keeps about
     0.02 ns.
G7   With the gates' test input on test_mode, every  minor     The test input is driven from scan_en,      tests/gating (reset alone,
     gate is open in capture as well as in shift,              which keeps shift as it was and lets        multicast with a stalled
     so no scan pattern can observe a stuck enable.            capture see the enables. The choice and     destination, APB write into an
                                                               its reason are in the specification.        idle slot, scan shift through
                                                                                                           every chain); flow check: scan
                                                                                                           shift simulation through every
                                                                                                           chain
===  ==============================================  ========  ==========================================  ==================================

5. Review of the clock-gating specification
===========================================

Section 12 of the specification, as first written for release 2.0, was
then given to a reviewer who had only the requirements, the specification
and the interface description. The reviewer found no gated bank that
misses a load or loads one edge early or late, and no gated register read
before its first load after a reset of either domain alone. The findings
are listed below, and the specification was changed as the fix says.

===  ==============================================  ========  ==========================================  ==================================
ID   Failing case                                    Severity  Fix                                         Covered by
===  ==============================================  ========  ==========================================  ==================================
N1   Section 11 balanced the gated registers with    serious   The copies' tree is balanced so that gated  gated and ungated arrivals per
     the ungated ones, and section 12.5 put them               registers are clocked with the ungated      corner in the release run record;
     later by the gate and buffer delay, so the                ones, the copies earlier by their own       sign-off clock and port-skew
     tree, the skew check and the port budgets had             delay (sections 11 and 12.5). Section 11's  checks
     no single rule. Section 11 also kept release              sink counts are those of release 2.0.
     1.2's sink counts.
N2   With gated registers clocked late, every path   serious   Follows from N1: both ends of such a path   sign-off setup and hold at every
     from a gated register into an ungated one                 are clocked alike, and only the enables     corner in both modes
     (descriptor fields into the grant loop) loses             lose the copies' delay.
     the gate and buffer delay, on top of the
     design's worst +0.306 ns.
N3   With 72% of the registers clocked late, the     serious   Follows from N1: the mean moves only with   sign-off port budgets and port
     mean moves by 0.72 of the gate and buffer                 the rebuilt tree, and the integration       skew; Mattole-FWD Integration
     delay, and the binding receive paths, which               notes give the new mean.                    Notes, clock section
     end at ungated registers, lose that much of
     their budget.
N4   rx_valid now also drives 19 gate enables per    serious   No change to the specification. The flow's  sign-off setup of the receive
     port on the net that carries the binding                  repair buffers the net, and the release     paths and port budgets in the
     valid-to-offset path of byp_rx (0.459 ns in               run record gives the slack of that path.    release run record
     run 08), so that path may lose slack.
N5   The reason given for keeping cap_data           minor     The reason now says that the tap climbs     clock stage's log line naming an
     ungated assumed that the macro tap stands                 tree buffers from the capture registers'    ungated tap for every macro
     above any gate copy; it did not say that the              clock net and stops at a gate copy.
     climb stops at a gate.
N6   The reader pointers (offset, position and       minor     Listed as ungated, with the reason.         specification, section 12.4
     done, 19 flops per destination) load on a
     condition and were in neither table.
N7   The power estimate charged three buffers per    minor     The estimate stays marked as one; the       power check of the release run
     gate copy and mixed duties of 0.32 and 0.35               release figure is the sign-off command's.   and its per-unit table
     for flits that pass every stage once.
N8   The core is derived from the area after the     minor     The derivation of section 9.1 stands, and   flow check: floorplan; die and
     tree and hold repair, which exists only after             the run record gives the measured core,     utilization in the release run
     a run, and the growth allowance was measured              die and utilization.                        record
     on release 1.x.
N9   "The one drive-1 cell allowed on a clock net"   minor     Reworded to "allowed to drive a clock       approved-list check; sign-off
     also covers every drive-1 flop's clock pin.               net". The buffer's slew is measured at the  clock-pin slew at the typical
     The buffer below each copy had no slew                    typical corner.                             corner
     figure, and the core half's gated APB banks
     had no stated reset.
===  ==============================================  ========  ==========================================  ==================================

6. Review of the time-out change
================================

The packet time-out of release 2.1 (Mattole-FWD Specification, section 15)
was reviewed in two passes, and neither ran anything. The first pass, before
design work, was given the requirements, the plan of the change and the
release 2.0 documents, and its findings are rows T1 to T5. The second was given
only the requirements, the interface and the specification of release 2.1, and
its findings are rows P1 to P6. Each finding was checked against the
documents, and the fix was made as stated. The runs named are those of
section 13.1 of the specification. A name in quotes is a case of the timeout
run as its ``timeout case`` line prints it, with the port's name in front for a
case that runs on each port. The findings are listed below.

===  ==============================================  ========  ==========================================  ==================================
ID   Failing case                                    Severity  Fix                                         Covered by
===  ==============================================  ========  ==========================================  ==================================
T1   A new count flop clocked from the nearest tree  serious   Every new flop is clocked from an ungated   equivalence and crossing checks of
     leaf with room most likely lands on a gate                clk tree buffer with fewer than 8 sinks,    the release 2.1 sign-off; timeout
     copy's buffer, since 801 copies clock 5,545               never from a gate copy's buffer or a pclk   run on the final netlist
     flops. Beside a port's input data bank it is              leaf. The change list names that buffer
     clocked only while rx_valid is 1, so once the             and the chain of each new flop.
     sender stops the count never moves and the
     time-out never fires. A TIMEOUT flop beside
     the APB bridge can take a pclk leaf and become
     an unsynchronized crossing.
T2   The flow's ECO stage unlocks resized cells      serious   Repairs run with every release 2.0 cell     frozen check of the release 2.1
     around detailed placement, and the margin                 locked in place, and a cell grows only      sign-off, with 0 cells moved
     stage moves cells aside by up to 10 um. A cell            into the filler beside it. A replaced cell
     whose function changes (an OR2 that becomes an            is excepted by name, with its reason.
     OR3) has other pins and is placed anew. With
     only the fillers excepted, the frozen
     placement check fails on the first build.
T3   The first draft cleared the count in every      serious   Lack of credit clears the count only while  timeout ("enable cleared, credits
     cycle in which the sender held no credit. A               the enable bit is 1. With the bit at 0 the  left", "enable cleared, credits
     camera that spends its credits inside a packet            count runs whatever the credits.            spent")
     and stops after software has cleared its
     port's enable bit holds none, so the count is
     cleared in every cycle and the egress ports
     stay held until a core reset.
T4   The time-out counts in ERR_PACKETS, whose       serious   The time-out has a registered close of its  sign-off timing and the
     event feeds stat_err_packet, the worst                    own and its own event at the counter's      fill-parasitics run of release 2.1
     endpoint of release 2.0 (+0.189 ns, +0.040 ns             enable. The race is judged at the framing   against run 18; timeout ("up_rx
     with the fill) through the CRC check. Joining             stage's registered valid only, and a flit   earliest, stray" and the same case
     the close there puts a changed gate and a                 still on the pins at the close is dropped   of loc_rx and byp_rx)
     rerouted net on that path, and one rerouted               after it. The specification gives the
     net cost 0.115 ns in run 16. Judging the race             slack of every existing net that the
     against flits on the pins brings rx_valid,                change joins.
     which starts seven of the ten worst paths,
     into the close.
T5   About 70 spare groups on a 200 um grid, each    serious   The time-out's cells are budgeted first,    utilization and chain items of the
     with a scan flop, take about 12,200 um2                   and the spares take the rest (estimated     floorplan check on the release 2.1
     against 12,490 um2 of room under 52%. The                 at about 45 groups near 250 um; 24 groups   database; spare check
     time-out's 43 or so scan flops (about 2,700               near 380 um on the release 2.1 database,    (scripts/check_spares.tcl)
     um2), its logic and its hold buffers come on              since the patch is larger than estimated,
     top, so utilization lands near 52.1%. The                 specification section 15.5). The spare
     floorplan check counts every scan flop into               flop is a plain sg13g2_dfrbpq_1.
     the chains, so a spare scan flop outside them
     fails it.
P1   At N = 1 a close can fall between a credit      serious   Documented, not changed, with no design     timeout at N = 1 ("phase", and
     pulse and the sender's first flit. The pulse              change in this release. The interface       "latest", "earliest, stray" and
     is in cycle t, and the credit is outstanding              states that a credit is outstanding from    "earliest, flit wins" of each of
     from t. A tick in t registers close_request               its pulse cycle up to and including the     up_rx, loc_rx and byp_rx);
     for t + 1, in which the sender's flit is on               cycle in which its flit is at the framing   Mattole-FWD Interface, sections
     the pins at the earliest. The framing stage is            stage, and that at N = 1 a packet can be    4.1 and 5.7
     empty, so the close is taken and the flit                 closed after two idle cycles there, a
     becomes a stray. The bounds hold (2 cycles                sender that answers a credit at the
     after the last clear), but the interface read             earliest cycle included. N = 1 is a test
     as if a sender that waits for credits while               setting. From N = 2 the earliest close
     enabled were never timed out, and the                     comes at least 258 cycles after the
     interface and the specification disagreed on              reference, so a sender that keeps the
     when a credit stops being outstanding.                    sender rules and sends within 256 cycles
                                                               of its credit is never closed.
P2   A CTRL write that sets an enable bit takes      minor     The interface states that the close is      no bench case writes CTRL in that
     effect in the cycle in which a close_request              still taken, as for the write of 0.         cycle; Mattole-FWD Interface,
     is registered. The interface stated the                                                               section 5.7
     outcome for a write of 0 in that cycle, but
     not for this write.
P3   The reference cycle of the bounds left out a    minor     The reference includes the last cycle in    timeout ("timeout written to 0",
     change of TIMEOUT from 0, which clears the                which TIMEOUT was 0, and the bounds hold    "core reset")
     count as a flit at the framing stage does.                while TIMEOUT keeps the value that it has
                                                               in the cycle after the reference. Other
                                                               writes follow the write rules.
P4   Neither document said how the 46 new flops are  minor     Every new flop is a scan flop               flow check: scan shift simulation
     put on scan and on the clock tree.                        (sg13g2_sdfrbpq_1) placed in the clk chain  through every chain; chain items
                                                               of the nearest chained flop, ahead of it,   of the floorplan check on the
                                                               and clocked from the nearest ungated clk    release 2.1 database
                                                               tree leaf buffer with fewer than 8 sinks,
                                                               never a gate copy or a pclk leaf. The
                                                               change list names the leaf and chain of
                                                               each flop. The chain lengths change, which
                                                               is a hand-off change in the Mattole-FWD
                                                               Integration Notes. The interface says that
                                                               the time-out's registers are on the clk
                                                               chains, and the specification gives the
                                                               method in section 15.4.
P5   Interface section 4.1 said that clearing an     minor     Section 4.1 says that with TIMEOUT set the  timeout ("enable cleared, credits
     enable bit stops new credits only, while                  count of a disabled port runs whatever the  left", "enable cleared, credits
     section 5.7 closes a packet left open at a                credits, so the packet is closed.           spent")
     disabled port when TIMEOUT is set.
P6   Specification section 13.1 listed no run that   minor     Section 13.1 lists the timeout run, twelve  timeout; apb (CTRL read-back)
     sets TIMEOUT, so the assertion in fwd_stats               runs in all, with what it covers and its
     that the two ERR_PACKETS events of a port                 time, and states that the other eleven
     never meet was never seen with a close.                   runs are unchanged except the apb run's
                                                               CTRL read-back, which now expects bits
                                                               15:8 as written because they hold TIMEOUT.
===  ==============================================  ========  ==========================================  ==================================

The second pass also worked the following cases through the documents and
found that they hold: the bounds at *N* = 1, 2 and 255, the prescaler's phase,
a close against a flit at the framing stage and against one on the pins, the
header pipeline at *N* = 1 (the cut together with the descriptor fill, and
``open_forwarded`` valid when the time-out's ``ERR_PACKETS`` event reads it),
the argument that the two ``ERR_PACKETS`` events of a port never meet, the
counters for a stopped 10-flit packet, the 256th flit, ``TIMEOUT`` writes, a
full FIFO, full descriptors, a multicast with a stalled destination, and core
and APB resets.
