Mirandela-PRE design review
===========================

Before design work started, the architecture plan was checked against the
requirements by working concrete cases through it: area and pin counts,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each row below is a fault shown by such a case,
with the fix now in the specification. R1 to R12 came from that review and
R13 to R18 from a second reading of the plan, R19 was found by the
testbench on the RTL, R20 by the first whole sign-off, and R21 by the route
latency check. R22 to R27 came from a review of ECO 1 (read-and-clear of the
counters), in which the requirements, the specification and the RTL patch
alone were worked through, cycle by cycle and in a simulation of the patched
RTL, by a reviewer who had no part in the change. P1 to P4 came from a
reading of the plan for release 2.0 (clock gates for power) against the
requirements and the released scripts, constraints and run records, and the
rows after them from a reading of release 2.0's synthesis settings, tree
script, constraints and own-check changes once its layout was routed. S1 to
S4 came from a reading of the plan for release 2.1 (spare cells and scan
order by clock gate) against the requirements, the plan and release 2.0's
scripts and run records, and the rows after them from a reading of release
2.1's spare stage, chain order, floorplan check and configuration once its
layout was routed. E1 to E4 were found by release 2.2's own runs (ECO 2,
copies of a multi-destination PDU across a switch reset): its new test, CI,
the equivalence proof and the sign-off's mutation check. E5 to E8 were found
by release 2.3's runs (ECO 3, stale first-pass reports and cut copy headers):
its first layout's floorplan check, a rebuilt netlist and its equivalence
proof.

Testbench runs are named by their plusarg (``+test=NAME``). The former runs
``reset_core``, ``reset_sw`` and ``reset_both`` are parts of ``resets`` now. Flow steps are
named by stage or by the sign-off group that judges them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With flits and credits arriving every cycle, ``rst_core_n`` alone
       cleared the link's valid and credit bits, so flits and credits were
       lost and the cluster's credit count stayed short.
     - high
     - The link flops have no reset.
     - link check in every cycle of every run, through the minimum-length
       resets of ``+test=resets``
   * - R2
     - Two 12-byte PDUs for one container two cycles apart both landed at the
       same offset, and two 52-byte PDUs at fill 200 both passed the fit test.
     - high
     - Space reservation is one cycle (read, fit, retire or reopen, write
       back) with a bypass to the next item.
     - ``+test=fill``: PDUs and rules to one container 0 to 3 cycles apart,
       and an 8-byte then a 5-byte signal PDU at fill 248
   * - R3
     - Retirement raced the fill pipeline. An expiry and another container's
       row wanted one bank in one cycle, an expiry cut a PDU in half, and a
       second expiry overwrote a frame still waiting for the egress.
     - high
     - Retire only between PDUs. The old tail row goes through the bank
       arbiter. A slot is not retired again before its last frame has
       drained.
     - ``+test=retire``: misfit and timeout with ``m_axis_tready`` low, all 24
       containers expiring in back-to-back traffic, a timeout shorter than a
       back-pressure stall, a timeout during a slow PDU
   * - R4
     - Each egress frame adds a header and a part-filled beat, so 68-byte PDUs
       in 1,500-byte frames need more egress than ingress beats and ingress
       falls below 80 Gb/s.
     - high
     - The specification derives the egress and lookup bounds and names the
       traffic for which 80 Gb/s holds.
     - ``+test=workload`` (``bench_ingress_gbps`` at least 80), and
       ``+test=bound`` with the 68-byte mix against the derived bound
   * - R5
     - A switch reset at ingress beat 4 of 8 made beat 4 parse as a container
       header, and mid-frame on egress the engine kept draining a headless
       tail into the emptied FIFO.
     - high
     - ``rst_sw_n`` resets the switch port. FIFO entries carry a
       start-of-frame bit, the engine waits for one after either reset and
       abandons the container it was draining. A core reset alone drops the
       ingress frame to its ``tlast`` and closes the egress frame.
     - ``+test=resets``: each reset alone and both together at ingress beat
       4, right after a ``tlast``, at egress beat 5, and in each cycle of a
       crossing of either FIFO, then a new frame in the first cycle after
       release
   * - R6
     - A ``tlast`` 80 bytes into a PDU that declares 200 left the container
       with a wrong length, so a receiver parsed the next PDU at the wrong
       place.
     - medium
     - A cut PDU is padded with zero bytes to its declared length and
       counted. Rules past the cut read zeros.
     - ``+test=fill``: that cut followed by a PDU for the same container, and
       ``+test=resets``: the same cut made by ``rst_sw_n``
   * - R7
     - An LVT tree of about 300 ps plus 78 ps of gate and mux missed the
       350 ps insertion limit, and SLVT flops would have used the whole 25%
       SLVT share.
     - high
     - 55 ps for the controller and 270 ps for the tree at SS. Gate, mux and
       tree buffers are SLVT, flops stay LVT.
     - clock latency in all three modes after the clock tree, sign-off timing
       (``clock_latency_ns``), SLVT share script
   * - R8
     - Egress FIFO, bank and link band stacked to 150 um with halos in a die
       about 134 um high, and bank 1's pins faced a side with no room.
     - medium
     - Banks side by side on the link band, facing one pin channel. The
       egress FIFO moved west of the banks.
     - floorplan stage, sign-off layout (``macros``), CI floorplan check
   * - R9
     - The stock strap pitch could miss a 64x64 macro's supply pins entirely,
       and a bank fed through one strap used most of the drop budget.
     - medium
     - Every macro gets its own M5 straps about 2 um apart, the core straps
       are at most 12 um apart, and vias use the deck's cut pitch.
     - sign-off layout (``macros``, ``grid``, ``ir``) with the stated macro
       powers
   * - R10
     - With the container header stored in row 0, a legal PDU of 250 payload
       bytes did not fit an empty container.
     - medium
     - The header stays out of the banks and is added at egress. Only PDUs of
       253 to 255 payload bytes are dropped, and they are counted.
     - ``+test=fill``: 248, 249, 252, 253 and 255 payload bytes
   * - R11
     - A route entry had one destination, so a PDU needed in two zones'
       containers could not be routed.
     - medium
     - Up to four destinations per PDU route, one copy each, read again from
       the ingress FIFO.
     - ``+test=routes``: routes to two and to four destinations
   * - R12
     - Keeping ``tkeep`` and ``tlast`` for 64 entries cost 1,088 clk_sw flops.
     - low
     - Six bits an entry: byte count, ``tlast`` and start of frame.
     - flop count by domain after the first synthesis
   * - R13
     - When containers expired and retired together, a frame could enter the
       drain before its last rows were written, and the drain then waited on
       a row stuck behind a stalled item.
     - high
     - A frame's record enters the drain queue only after its last row is
       written. For a misfit that is cycle 10 of the item that caused it.
     - ``+test=retire``: a misfit retirement while two other containers
       expire and another retires right after
   * - R14
     - Refilling only a container's own rows after they drained held ingress
       to about 54 Gb/s with 256-byte frames of four 63-byte PDUs sent round
       robin.
     - high
     - Rows are allocated in blocks of four from one free list for all slots.
     - ``+test=workload``, which sends exactly this traffic
   * - R15
     - A clock mux that switched while ``clk_shift`` was high gave extra or
       short clock pulses.
     - high
     - The select latch is open only while ``clk_shift`` is low, and capture
       pulses count from the synchronized fall of the latched select.
     - two-pulse simulation of the routed netlist at zero delay and with its
       SS and FF delays, the clock report's gating checks of the select at
       the mux and of each gate enable, ``+test=scan_capture``, shift
       simulation through every chain
   * - R16
     - A core reset withdrew an egress beat that the switch had not yet
       accepted, which AXI4-Stream forbids.
     - medium
     - The offered beat is held until accepted, then a closing beat with
       ``tuser[0]`` set follows.
     - ``+test=resets`` with ``m_axis_tready`` low at the reset
   * - R17
     - Commands and PDUs behind a multi-destination PDU could act before its
       later copies, and a discarded command could run twice.
     - high
     - Copies keep the first pass's destination list, younger items are
       discarded and read again, and a command goes ahead only when no older
       PDU can still be read again.
     - ``+test=routes``: a one-beat PDU to two containers followed by a
       command that changes its route
   * - R18
     - A signal rule that reached past the end of a short PDU had no defined
       result.
     - medium
     - Such a rule appends nothing and is counted, and the route goes on.
     - ``+test=routes``: rules past the payload, at its last bit, and out of
       order
   * - R19
     - Found by the testbench: with every block held by open containers, a
       misfit's new first row waited for a free block, and the retired
       frame's record waited behind that row, so no drain ever freed a
       block and the engine stopped.
     - high
     - The record enters the drain queue as soon as the old last row is
       written, even while the new item's row waits for a block.
     - ``+test=stress``: 20-byte PDUs round robin until the row storage is
       full, then more PDUs
   * - R20
     - Found by sign-off run 006: with core straps every 10.8 um on M5 and M6
       and every 21.6 um on M7 and the mesh, the static drop was 7.58% on VDD
       at the west-edge register files and 4.49% on VSS between the banks.
     - high
     - M5 and M6 every 5.4 um, M7 every 10.8 um, the M8/M9 mesh every 5.4 um
       (run 007).
     - sign-off ``ir`` with the specified macro powers
   * - R21
     - Found by the route latency check on the RTL: a 252-byte PDU at the
       start of a frame needs bytes of the second FIFO beat for its first
       row, so its route took 12 cycles with one beat per core cycle and 13
       at the 1.6 ns switch clock, against the 11 of the pipeline table.
     - medium
     - None in the RTL: 12 cycles meet the limit, and the thirteenth is spent
       waiting for the switch's second beat. The specification gives the
       spanning case and counts the limit uncontended, with one beat per core
       cycle.
     - ``make check-pdu-latency``: a one-beat PDU, a 252-byte PDU and a
       signal rule, asserted at 12 cycles
   * - R22
     - ECO 1 review: a status frame (``FE FF FF 00 05 00 34 08`` and a
       count) sent back on ingress is a data frame, because its container ID
       is 0xFFFFFE, so its reply header is looked up as PDU 0x340005 and
       counted as a miss. The specification called it a malformed command.
     - high (text only; the RTL was right)
     - The specification and the interface say that it is a data frame that
       never acts as a command, and that opcode 3 is malformed only inside a
       configuration frame.
     - ``+test=config``: a status frame sent back unchanged, predicted by the
       reference model as a data frame that misses the route table
   * - R23
     - ECO 1 review: a read-and-clear accepted on ``s_axis`` with
       ``rst_sw_n`` asserted within a core cycle is dropped with the ingress
       FIFO, so nothing is cleared and no frame comes, an outcome that the
       interface did not list.
     - medium
     - The interface lists three outcomes of a switch reset, says that two of
       them look the same at the ports, and gives the sum rule across a switch
       reset as at most the events counted.
     - ``+test=resets``: ``rst_sw_n`` with the frame on the port (lost),
       queued behind a stuck drain (kept), and with a read-and-clear of
       counter 2 or 6 still in the ingress FIFO (dropped, nothing cleared),
       judged by the reference model's loss prediction
   * - R24
     - ECO 1 review: with ``m_axis_tready`` low and a read-and-clear's frame
       in the egress FIFO behind an offered one, ``rst_core_n`` drops the
       second frame and its count, which the interface's core-reset row did
       not say.
     - medium
     - The row says that the frame is dropped unless its beat is already
       offered, and that a command still in the engine gives no frame.
     - ``+test=resets``: ``rst_core_n`` with the frame on the port (held and
       delivered) and queued (lost), and both resets with the frame on the
       port
   * - R25
     - ECO 1 review: a retirement can never fall in the cycle of a
       read-and-clear of counter 5, since both come from the stage 9
       registers of one item, so the specified same-cycle outcome could not
       be tested.
     - medium
     - The same-cycle rule is given for counter 6 alone. For counter 5 the
       order at stage 9 decides.
     - ``+test=timeout``: a clear of counter 5 swept across an expiry at five
       clock phases; ``+test=resets``: a clear of counter 6 swept across an
       abandonment. At every point no event is lost or counted twice, and the
       outcome switches once.
   * - R26
     - ECO 1 review: the sum rule, the only rule that a testbench can check
       for counters 5 and 6, stood only in the specification.
     - medium
     - It stands once, in the interface description.
     - ``+test=workload``: the sum rule for all eight counters with
       read-and-clears during traffic
   * - R27
     - ECO 1 review: table 4 was called read only, and the read-and-clear's
       status frame "the same as the read's", although its count differs.
     - low
     - Reworded in both documents.
     - none needed
   * - P1
     - Release 2.0 plan: the own clock report walked from a register's clock
       pin through buffers and inverters alone, so a register behind a new
       gate got no domain and dropped out of insertion, skew, port offset and
       the mode comparison; the chain check called such a cell "on no
       controller"; the capture check always picked an ungated probe.
     - high
     - The clock report, the chain check and the capture check follow the
       clock through a gate's clock pin to its output. The clock report
       counts each domain's registers in the DEF apart from its walk and
       fails on a difference.
     - own checks on release 2.0 (clock report: 13,176 clk_core registers,
       11,335 behind gates, as the DEF has them); the clock report's bad case
       (a gated register about 116 ps late fails the skew item, and a
       register that the walk loses fails the count); the capture check's
       gated probes, 2 pulses with the enable high and 0 with it low
   * - P2
     - Release 2.0 plan: the tree script gave the tree builder only the two
       controller outputs, so a net behind a gate would get no tree and the
       gated branches would not be balanced; an ICGx1 at SS adds about 75 ps
       at 16 loads, with up to 173 ps of slew.
     - high
     - The tree builder takes the registers behind every gate as sinks of the
       root tree and counts the gate's delay in balancing them. Each gate is
       sized for its output slew after a first tree, and the tree is built
       again around the sizes. The macro clock pins hang on leaf buffers
       with no gate above them. Enables that synthesis found late keep their
       multiplexers.
     - clock report on release 2.0 (gated and ungated registers within 3 ps
       of each other); sign-off slack, clocks and electrical; hold buffers
       against release 1.1 in run 013
   * - P3
     - Release 2.0 plan: the starting-utilization checks would fail the
       gated netlist in the frozen outline, since the gates remove some 16,000
       cells of enable logic.
     - medium
     - The 48% belongs to the netlist that sized the outline at RTL freeze.
       Release 2.0 is held to the outline by the locked outline goal and its
       frozen table, and its utilization (44.25%) is reported. The
       floorplan check and the own utilization check keep judging release
       1.0's floorplan.
     - ``make ci`` and ``make signoff`` with release 2.0; the utilization
       check's bad case still fails
   * - P4
     - Release 2.0 plan: a power figure averaged over the whole workload run
       counts the idle configuration before the traffic and the drain after
       it as a saving once the clocks are gated.
     - high
     - Power is measured in the workload's traffic window (locked in release
       2.0's limits), release 1.1 is measured again in the same window as the
       baseline, and the bound is derived from that.
     - run 012 (release 1.1 in the window, the bound of 81.2 mW); the
       sign-off power check of release 2.0 with its goal
   * - P5
     - Release 2.0 review: the capture-mode timing models carried ``scan_en``
       setup and hold arcs to clk_core and clk_sw through the gates' test
       enables (setup 1,154 ps at slow against a 1 ns period), which the
       block times only by the ``scan_en`` bound.
     - high
     - The capture model SDC disables the CLK to SE check of every gate of
       synthesis, as of the scan cells.
     - views check on release 2.0 (93 items pass; ``bounds`` and ``setup
       latches`` failed before the fix)
   * - P6
     - Release 2.0 review: nothing kept a macro clock pin off a leaf behind a
       gate, and the clock report recorded a gate above a macro pin without
       judging it (a macro leaf moved behind ``u_lookup/clockgate$_72``
       passed).
     - medium
     - The tree step skips every leaf with a gate above it when it hangs the
       macro clock pins. The clock report fails a macro clock pin behind a
       gate.
     - clock report item ``macro clocks``; the bad block's register file
       clocked behind a gate fails it
   * - P7
     - Release 2.0 review: the register count started at the controllers'
       muxes on both sides, so a register on the raw clock port was in
       neither set and the counts agreed.
     - medium
     - The clock report walks forward from each clock port as well and fails
       on any register outside both controllers' domains but the
       controllers' own cells.
     - clock report item ``registers off the controllers``; the bad block's
       scan cell on the raw clk_core port fails it
   * - P8
     - Release 2.0 review: the tree builder is given the roots alone, not the
       gated nets, and the gate sizing stopped at the largest size without a
       word.
     - medium
     - Kept, with the reason measured: given the gated nets, the tree builder
       built a separate tree behind each gate and balanced none of them
       (145 ps of skew). Given the roots, it balances every register through
       its gate. The sizing reports any gate that misses the slew aim and the
       worst gate slew.
     - run 013 (both trials); the sign-off's electrical check (clock-pin
       slew at TT); the clock report's skew items
   * - P9
     - Release 2.0 review: nothing judges whether a gate stands among its
       registers (the farthest stands 34.1 um from their centre).
     - low
     - Reported, not judged: ``make lp-report-gates`` gives the distances.
     - run 013 (median 2.0 um; three gates more than 5 um beyond their
       farthest register)
   * - P10
     - Release 2.0 review: the gated capture probe was never seen to fail for
       a gate's own reason, since the bad block's broken controller fails the
       ungated probe too.
     - low
     - A second capture case with correct controllers and one gate whose test
       enable is ``test_mode``.
     - ``check-cases``: the case fails only at the gated probe in window 2
       (2 pulses with the enable low)
   * - P11
     - Release 2.0 review: the abstract comparison's bad case ran from no
       aggregate target.
     - low
     - ``check-cases`` runs it, and it fails as not run without release
       1.1's LEF.
     - ``make check-cases``
   * - P12
     - Release 2.0 review: ``make signoff`` ran three whole sign-offs at once,
       which the machine's memory was never seen to hold, and the README
       still described two releases.
     - low
     - Two sign-offs at a time (1.0 and 1.1, then 2.0 beside the first two's
       own checks). The README covers the three releases.
     - the release run of release 2.0
   * - S1
     - Release 2.1 plan: each FIFO channel holds clk_sw write logic beside
       clk_core read logic, so with one flop per group taken from the
       channel's write side a new clk_core register there finds its nearest
       clk_core spare 29 to 32 um away.
     - medium
     - Each group's flops take the domains of the registers within 16 um of
       its site in release 2.0's placement, and a group with both domains in
       reach carries one flop of each (26 groups).
     - the floorplan check's reach item per domain (clk_core 13.66 um,
       clk_sw 12.58 um, run 015); ``make report-spares`` by unit and domain
   * - S2
     - Release 2.1 plan: on a 14 um grid the farthest point is 14 um away,
       so a dropped site breaks the reach, and the bank channel's 761
       registers lay 26 um or more from a group.
     - medium
     - Sites inside a halo move to its edge and keep a group's two rows clear
       of it, the bank channel has its own column, the grid is built to 14 um
       and judged at 16 um, and the band's reach is stated apart.
     - the floorplan check's groups and reach items (farthest point
       14.88 um, run 015); its bad case, groups removed, fails both
   * - S3
     - Release 2.1 plan: about eight groups lie within 28 um of a point,
       some 56 usable gates, far below ECO 1's 528 cells.
     - medium
     - Eleven gates a group, LVT, two staggered columns at 9.77 um in each
       channel beside the configuration unit, and the change that the spares
       serve stated with its measured room; a change the size of ECO 1 needs
       base layers.
     - ``make report-spares``: groups within 28 um of each unit's registers
       (median 10 in the configuration unit, 8 in the containers, packer and
       lookup, run 015)
   * - S4
     - Release 2.1 plan: the spare flops and their tree sinks cost more power
       than the removed hold buffers save, against a 0.65 mW margin.
     - low
     - Both measured apart on the first layout with the full grid (129
       groups, 153 flops): spare flops +0.179 mW, tree buffers +0.083 mW,
       hold buffers -0.176 mW, block +0.229 mW.
     - ``make power-breakdown`` on the power runs of release 2.0 and 2.1
       (run 015); the sign-off's power goal
   * - S5
     - Release 2.1 review: the configuration unit moved from the bank channel
       into the egress channel in release 2.1's layout, so the column over
       its release 2.0 place left its registers a median of 6 groups within
       28 um.
     - medium
     - Two staggered columns in each channel beside the west bank (36 groups).
     - ``make report-spares`` (median 10, least 5, run 015)
   * - S6
     - Release 2.1 review: the spares items passed a function input on a tie
       net, a function output driving one and a function input on a spare
       flop's output.
     - medium
     - The nets item fails a tie net with any driver or load outside its
       group and a spare flop whose output reaches anything but scan inputs
       and ``scan_out``.
     - ``make check-floorplan-spares-case`` names each of the three faults
   * - S7
     - Release 2.1 review: nothing checked the spares on the routed layout,
       and there the scan-enable trace gave up after 16 buffers (the tree is
       19 deep).
     - medium
     - The trace follows 64 buffers, and ``make signoff`` runs the spares
       items on the routed layout (``check-floorplan-spares-final``).
     - ``make check-floorplan-spares-final`` (14 items pass, run 015)
   * - S8
     - Release 2.1 review: ``make lp-gds views``, the README's build of
       release 2.0, wrote release 2.1's views or failed without its layout.
     - medium
     - ``make views`` builds release 2.1 first, and release 2.0's views are
       ``make views-2.0``, as the README says.
     - the release run of release 2.1 (run 016: views of all four releases built side by side, views check 93 items each)
   * - S9
     - Release 2.1 review: the integration notes gave release 1.0's chain
       lengths and shift count, 9 cycles short of release 2.1's longest
       chain.
     - medium
     - The notes give each release's chains and tell the tester to shift the
       longest chain in ``scan_chains.txt``.
     - the integration notes' test section (890 cells, run 015)
   * - S10
     - Release 2.1 review: the single clk_sw chain crossed the block 13 times
       between the two FIFOs.
     - low
     - A strip is halved at its widest gap between clusters.
     - run 015: one hop over 50 um on the clk_sw chain (8 in release 2.0)
   * - S11
     - Release 2.1 review: the own utilization check printed release 2.0's
       figure for release 2.1, without the spares.
     - low
     - The spares stage writes a DEF, and release 2.1's utilization is
       reported from it.
     - ``make own-checks-spare``
   * - S12
     - Release 2.1 review: the link band's reach was neither stated nor
       bounded.
     - low
     - The band is judged at 32 um.
     - the floorplan check's band item; its bad case removes the band's
       groups
   * - S13
     - Release 2.1 review: the trial's chain description left out the flops
       put at the chain ends.
     - low
     - The trial lists each such flop and turns its chain's ``scan_out``
       polarity over.
     - the chain check on the trial (run 015)
   * - S14
     - Release 2.1 review: nothing judged the order by clock gate, and the
       order was not among the stitch's inputs.
     - low
     - The chain check fails a chain that returns to a gate it has left, when
       the description claims the order, and a non-default order is part of
       the stitch's sums.
     - ``make check-cases``: release 2.0's chains under that claim fail
       (5,328 returns)
   * - S15
     - Release 2.1 review: CI ran no early sign-off on release 2.1.
     - low
     - ``ci-spare`` runs it on the stitched DEF.
     - CI
   * - S16
     - Release 2.1 review: ``spare_`` also matches functional registers of the
       container manager (``spare_q``).
     - low
     - The spares are queried as ``spare_g*`` at the top level, as the
       floorplan document says.
     - the floorplan check's names item
   * - S17
     - Release 2.1 release run: ``make signoff`` builds the four releases'
       views side by side, and two of those makes checked release 1.0's
       content sums at once and took each other's temporary file, which
       stopped the run at the views.
     - medium
     - Each temporary sum file is named after the shell that writes it, and
       the rename is atomic; ``make signoff`` builds every layout before its
       side-by-side steps.
     - eight makes of releases 1.0 and 1.1 side by side on a built tree
       (no stage run, no error); run 016 from a clean checkout
   * - E1
     - The first version of ECO 2 counted a copy that a switch reset cut in
       counter 3 only when the unpacker's queue ran dry inside it, not when
       the cut fell where the unpacker ends the frame, so a PDU whose last
       copy was cut there was not counted (36 trials of the new test).
     - medium
     - A copy cut while the cut is pending counts as padded, and the lookup
       counts a PDU once however many of its copies say so.
     - ``+test=resets`` (the copies sweep checks counter 3 in every trial)
   * - E2
     - CI's floorplan check on release 2.2's placement: on release 2.1's
       spare grid, seven registers stood more than 16 um from a spare flop
       of their domain, because the grid's flop domains follow release
       2.0's placement and the new netlist put some registers elsewhere.
     - medium
     - Release 2.2's grid takes each site's domains from release 2.0's
       placement and from the new netlist placed on release 2.1's grid
       (``make eco2-spare-grid``).
     - the floorplan check's spares items on release 2.2's stitched layout
       in CI and on its routed layout in ``make signoff`` (run 017)
   * - E3
     - The stitched netlist of release 2.2 against the patched RTL in one
       proof gave no answer (no relation found between the registers),
       where release 2.1's takes 37 s.
     - medium
     - Two proofs, the synthesized netlist against the RTL and the stitched
       one against the synthesized one register by register, as for ECO 1.
     - ``make eco2-equivalence-placed`` in CI (14 s and 5 s)
   * - E4
     - The sign-off's mutation check left mutant 104 alive, the fill item
       also popping the checkpoint queue: the test held the switch reset
       well past the cut copy, and the queue is cleared for as long as the
       reset lasts.
     - low
     - The copies sweep also holds the reset for the minimum 16 ns, and
       eight trials stall the engine across it through a full egress, so
       the fill item leaves after the reset has ended. The 16 ns holds alone
       do not: the fill item still left under the reset.
     - mutants check (104 caught by ``+test=resets``, in the stalled
       trials)
   * - E5
     - Release 2.3's first layout: the floorplan check's band item failed on
       the routed layout with an engine cell (``u_egress/_0503_``) in the link
       band. Repair had moved it there, and the step that lets new repair
       cells join the link fences took every cell outside a group, so the
       engine cell joined a fence and stayed.
     - medium
     - Only the cells that a stage adds join a fence; the cells loaded with
       the stage are left out, so the legalizer moves such a cell back out.
       Releases 1.0 to 2.2 rebuild to their ``final.def`` md5.
     - the floorplan check's band and spares items on release 2.3's routed
       layout (``make signoff``); the five older layouts rebuilt (run 018)
   * - E6
     - The equivalence targets of releases 2.0 to 2.3 synthesize again
       through the tool include's rule when the RTL copy is newer than the
       netlist, and did so without the clock-gating options, so release
       2.3's netlist was once replaced by an ungated one and the next layout
       run took it.
     - medium
     - The calls pass the same gating options as the synthesis rules.
     - release 2.3 rebuilt from the gated netlist to the same timing and
       ``final.def`` (run 018)
   * - E7
     - The project's own proof of release 2.3's synthesized netlist against
       its RTL gave no answer (no relation found between the registers,
       820 s; mode settled 1,200 s; clock gates as enables 900 s), where
       release 2.2's takes 14 s. The ungated netlist of the same RTL proves
       in 16 s.
     - medium
     - The sign-off's rtl check stands for that step in
       ``make eco3-equivalence-placed`` (after the layout, which it needs),
       beside the own register-by-register proof of the stitched netlist.
       The own proof stays open.
     - ``make eco3-equivalence-placed`` in CI (rtl check 163 s, paired
       proof 3 s)
   * - E8
     - The sign-off's mutation check on release 2.3: mutant 31 (the stale
       mark of the unpacker's cycle 3 stuck at 0) is caught only by the
       copy-header sweep of ECO 3's test, through a PDU behind the copies
       that goes missing.
     - low
     - None needed; the copy-header sweep runs in ``+test=resets``.
     - mutants check (29 of 30, 19 of 20 control; 10 and 99 survive, as in
       release 2.2)
