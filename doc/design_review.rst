Cooktown-LFS design review
==========================

Each row is a fault shown by working a concrete case through the design
specification, with the fix now in it and what covers it. R1 to R12 were
found before design work started, C1 to C4 later from the specification
itself, and T1 from trial synthesis. K1 to K5 were found by reading the
routed one-lane design against the requirements, and P1 to P7 by a
review of the four-pixel-unit lane (``PIXEL_UNITS`` = 4) before it was
built. O1 to O8 come from the review of the overlapped lane (release
1.1, specification section Overlapped lane), O1 to O6 from its cycle
budget, O7 and O8 from the first lane bench and workload runs, and O9 and
O10 from the first layout. O11 to O15 come from the faster speed grade
(release 1.2), and O16 to O19 from the power review of release 1.3, which
worked the measured cell power (run power-1) through the clock structure
before it was changed; O20 and O21 came up in its attempts (run
power-2), O22 in its hand-off check (run handoff-1), O23 and O24
in the first sign-off of the layouts that O22 changed (runs signoff-8
and handoff-1), and O25 and O26 from the aims that release 1.3's first
sign-off left missed (run area-1). D1 to D4 come from the review of the
two-lane derivative's plan (specification section Two-lane derivative)
against the requirements, the released specification, the two-lane
bench run and the lane RTL, before the RTL changed. E1 to E5 were found
by checking the released block against the requirements and the
interface specification (run repair-1). Tests are named by their testbench run, and
layout and synthesis results by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A window read or record word issued in the cycle before a stall
       lands after the lane is frozen. Nothing captures it, and the next
       ingest write replaces the SRAM output before the stall ends.
     - serious
     - The stall also stops the read sequencers and the broadcast, each
       with its own stall copy. SRAM read data lands in registers that the
       stall does not gate.
     - stalls (stall at every cycle offset of a read and a broadcast)
   * - R2
     - At the first edge of ``axil_rst_n`` with AWVALID and WVALID high,
       the ready registers complete both handshakes while the slave is
       cleared, and no BVALID follows. The streams behave the same way.
     - serious
     - Reset synchronisers from the kit's asynchronous-reset flop, and
       every ready and valid output ANDed with the port-open signal.
     - resets
   * - R3
     - Clock gates enabled only by valid and not-stall give no edge in
       reset. A stage that powers up valid leaves reset still valid and
       injects a block, and ``m_out_tvalid`` is X.
     - serious
     - Each gate enable is ORed with the reset, valid bits are ungated
       flops, and the minimum reset length covers the reset tree.
     - four-state reset simulation, resets (random start state)
   * - R4
     - Frame size, sharpness and damping are read live from the register
       block. A write in mid-frame splits a block's luma and chroma between
       two frames' values, and ``axil_rst_n`` alone changes later blocks.
     - serious
     - A core-domain copy, loaded at the first job of a frame-start
       segment after the lanes drain, and untouched by ``axil_rst_n``.
     - registers (mid-frame write), resets (``axil_rst_n`` in traffic)
   * - R5
     - The sample stream has no delimiter. After ``rst_n`` in
       mid-segment, or a header whose size disagrees with the data, every
       later block is misassembled.
     - serious
     - ``tuser`` marks the first beat or word and ``tlast`` the last,
       counts are checked against the header, and on a fault each stream
       drops to its next first beat with a sticky error bit.
     - errors
   * - R6
     - A lane holds 7,000 to 12,000 flops before any filter, so four
       lanes are far beyond the cell budget and one sign-off level.
     - serious
     - Resolved by ``NUM_LANES`` = 1 (legal values 1 and 2), which
       synthesises to 71,162 cells and places at 78,839. Budgets are
       stated at one lane.
     - synthesis-trial, place-1
   * - R7
     - A third of M7 over the band-store columns, with via stacks only
       outside the bands, leaves the eight macros (24 mW) with no path to
       M8.
     - serious
     - Bands at most 15 um wide, horizontal M6 straps under each band fed
       from both sides, and M5 straps over the SRAMs joining them.
     - sign-off grid and IR checks, M7 reservation script
   * - R8
     - The latency sum left out the pass and CDEF stages, and fixed issue
       slots added up to 64 / ``NUM_LANES`` cycles of waiting, about 133
       cycles at 2 lanes.
     - serious
     - An idle lane takes a ready block in the next cycle, the vertical
       pass takes two rows a cycle, and the latency is derived stage by
       stage. The latency run measures 116 cycles against 128.
     - latency
   * - R9
     - Stages were budgeted at 20 gate levels, twice what 486 ps at SS
       allows, and stages from an SRAM output have less still.
     - serious
     - Budgets of 486 ps (10 RVT or 13 LVT levels), 362 ps from an SRAM
       output and 465 ps to an SRAM pin, and every SRAM output registered
       before logic.
     - place-1 (worst setup slack -13.9 ps at SS, ideal clocks)
   * - R10
     - A packer that takes results only in issue order must refuse the
       next lane, and the stall that holds it also freezes the lane it
       waits for, which deadlocks.
     - serious
     - One result buffer per lane, whole blocks emitted in issue order,
       and the stall raised when a lane writes into a buffer not yet
       drained. That write waits in a one-entry skid.
     - workload, stalls (output order checked)
   * - R11
     - Band writes were counted as 2 per stitch block, but every segment
       resends two context lines.
     - minor
     - 2 + 4/N writes per stitch block. At one lane the port is at most
       26% busy, and the ingest write goes first, so a window read waits
       at most one cycle and no ingest queue is needed.
     - geometry (shortest segments), workload
   * - R12
     - At 5 lanes two lanes sharing a deblock store make 15 accesses in 11
       cycles.
     - minor
     - Not applicable below 5 lanes. The design keeps four deblock
       stores, two pairs in one lane or one pair in each of two lanes,
       and no two lanes use one store.
     - workload, lane bench at one and two pairs
   * - C1
     - After a core reset or a count error, the sample stream can resume
       one segment off from the parameter stream, and samples are
       filtered with another segment's records.
     - serious
     - A segment number on the first sample beat and in the header.
       Resynchronisation compares them and drops the segment of the stream
       that is behind until they agree.
     - errors (streams out of step, numbers that differ), resets
   * - C2
     - A stall during back-to-back SRAM reads lets the second read
       overwrite a word that the stalled logic has not yet taken.
     - serious
     - A read is issued only into a free destination register, and the
       capture registers are not gated by the stall.
     - stalls, and the lane bench's random stalls and late grants
   * - C3
     - After a core reset in mid-frame, the rest of that frame is filtered
       with frame values that were never loaded.
     - serious
     - After ``rst_n`` the block restarts only at a segment with the
       frame-start flag, where the frame values are loaded.
     - resets (``rst_n`` alone in mid-frame), errors
   * - C4
     - An asynchronous reset assertion reaches the handshake outputs
       between clock edges, and a sender can see ready fall in the middle
       of a cycle.
     - serious
     - Two synchronous flops after the synchroniser. The first closes the
       ports and the second puts the logic into reset one cycle later.
     - resets (assertion at random points in a cycle), four-state reset
       simulation
   * - T1
     - Trial synthesis gives 160,884 cells at two lanes, a lane near
       72,000 cells, so two lanes exceed the planned 80,000 cells and the
       about 110,000 that one sign-off level holds.
     - serious
     - ``NUM_LANES`` = 1 with all four deblock stores as alternating
       pairs. One lane meets 28.60 cycles per job and latency 116, but
       falls short of the capacity budget when the horizontal seam is
       held to the end of a row, which stays open.
     - synthesis-trial, place-1, workload, latency
   * - K1
     - The capacity model used a 4 x 2 tiling. Level 6.2 allows 64 tile
       columns: at 8K120 with 64x64 superblocks, 63 vertical seams release
       2,016 jobs at a row's end into a window of 26,000 cycles, which
       needs 12.9 cycles per job, against the 270.8 that 4 x 2 needs.
     - serious
     - The model is redone at the worst tiling (``model/capacity.py``,
       specification section Throughput and capacity). Two lanes of 32
       cycles cover 52 tile columns, not 64; the gap stays open.
     - capacity model, ``signoff/pending``
   * - K2
     - One lane is below the accepted 2 to 5 lanes, and the reason given
       (two lanes at 161,000 cells) rested on a lane of 72,000 cells
       measured before it was trimmed.
     - serious
     - A per-unit breakdown at one lane, then two attempts of different
       kinds judged at synthesis and placement: two smaller lanes (cannot
       fit, since the lane's arithmetic alone is 58% of its area) and one
       faster lane (41 cycles per stitch block, built).
     - closure-1
   * - K3
     - Hold repair added 9,487 buffers, 4,768 of them before scan inputs,
       because chain neighbours sat on different clock leaves.
     - moderate
     - Each chain is ordered leaf by leaf once the tree is built: 1,519
       links between leaves in place of 10,522.
     - hold-1
   * - K4
     - Four mutants survived and were judged by reading only.
     - moderate
     - The issue-counter mutant was proved equivalent by the equivalence
       tool in release 1.0. In the overlapped lane it and the other two
       survivors of release 1.0 are caught by the testbench, and the lane
       bench kills all three (``lane-mutants``).
     - mutation run of release 1.1, lane bench
   * - K5
     - A pending row recorded the locked cell limit, which is no miss.
     - minor
     - Removed. The size is held by our own figure.
     - ``signoff/pending``
   * - P1
     - At ``PIXEL_UNITS`` = 4 the lane gives 41 cycles per stitch block,
       20.5 cycles per job before overheads, above the block goal of 16.
     - serious
     - Listed as open in release 1.0 with the measured 23.05 cycles per
       job. Closed in release 1.1 by the overlapped lane (rows O1 to O8):
       14.00 cycles per job.
     - workload
   * - P2
     - Block n + 1's record fields are taken at its last horizontal feed,
       one cycle after block n's CDEF stage reads them for its last
       pixel, and would reach pixels still in the pipeline.
     - moderate
     - Already safe in the RTL: the CDEF stage copies its fields when it
       starts, and the tap stage registers strength and damping with each
       pixel. The specification now says so.
     - lane bench (516 blocks with differing records under stalls)
   * - P3
     - As written, the stall request falls while the lane is frozen, and
       a lane would then write into a full skid.
     - moderate
     - The request also stays raised while the skid is full, as the RTL
       does; the specification now says so, and an assertion in the
       packer catches a write into a full skid.
     - stalls
   * - P4
     - The extra pixel units and the chroma copy take the start above the
       63% that sized the outline.
     - moderate
     - The outline stays frozen. The floorplan check holds a later
       netlist to at most 68% starting utilisation in it (67.5% here,
       routed with no overflow and no DRC marker).
     - floorplan check, closure-1
   * - P5
     - With one store pair the text says the horizontal pass waits for the
       pair's last read, which gives 49 cycles, but the bench gives 46.
     - minor
     - The rule is that the first write follows the last read; one pair is
       used only at two lanes, which is not built.
     - lane bench at one pair
   * - P6
     - The four-sample write from the lane to the packer at the east edge
       and the stall request formed from it are not in the timing budgets.
     - minor
     - Timed on the layout with the other paths, and the stall paths are
       reported on their own at both corners.
     - stall and broadcast check, sign-off timing
   * - P7
     - Latency, throughput and port-budget figures still give the
       two-unit schedule.
     - minor
     - Restated at ``PIXEL_UNITS`` = 4 from the workload and latency runs.
     - workload, latency
   * - O1
     - The horizontal pass feeds its columns through row 0 of the row
       buffer, so the next window waits for the pass to end. Window load,
       vertical pass and horizontal pass run in series (41 cycles).
     - serious
     - The next block is issued at the last vertical feed, its first
       block row lands in a skid during the horizontal pass, and moves
       into the row buffer in the cycle after the pass's last column
       leaves row 0.
     - lane bench (28 cycles per stitch block)
   * - O2
     - Without a skid each later block row waits for its three reads after
       the last feed of the row before, 4 cycles a row.
     - serious
     - A skid of two input blocks (parts 0 and 1, 1,760 flops) and the
       band store's landing register (part 2) hold the next row; the row
       moves in with the last feed of the row before.
     - lane bench
   * - O3
     - A read granted before the move lands two cycles later whatever the
       stall does, and would replace part 2 in the landing register before
       a stalled move takes it.
     - serious
     - The next row's first grant comes no earlier than the move, with the
       move's own enable.
     - lane bench (stalls at every offset in its last phase)
   * - O4
     - The next block's record arrives during the horizontal pass, which
       still reads the edge bytes, and the CDEF fields are taken at the
       pass's last feed.
     - serious
     - The bytes of the horizontal edges, the window's present flags and
       the CDEF fields are copied at the last vertical feed (214 flops).
     - lane bench (differing records)
   * - O5
     - A block holds its place in the packer's order queue from issue to
       its last beat, about 88 cycles, three intervals at 28. With two
       places the scheduler waits (3.9 of the 5.1 cycles that separate the
       workload from the lane bench at 41 cycles).
     - serious
     - Four places a lane.
     - workload (idle-cycle probe)
   * - O6
     - The next block's vertical pass writes the chroma arrays before the
       copy for the CDEF stage is taken.
     - moderate
     - Cannot happen at four pixel units: its first chroma row is written
       DBF_LAT + 1 cycles after its first feed, and that feed comes after
       the move, at step 13 of the horizontal pass or later; the copy is
       taken at step 14. At two pixel units the pass still waits for the
       arrays. An assertion in the lane checks it.
     - lane bench, workload
   * - O7
     - The next block's first CDEF writes come two cycles after the last
       block's last write, before its four beats have left, and the
       packer stalled the lanes for them (2,172 stall cycles in the
       workload without backpressure).
     - serious
     - The packer's skid holds four writes; the stall is raised only when
       it would be full. At the lane's rate it holds at most three.
     - workload (no stall without backpressure), stalls
   * - O8
     - The move made the read request depend on the band store's landing
       flag in the same cycle, a long path out of the lane and back, which
       the lane bench's cycle model also read a cycle late.
     - moderate
     - The lane keeps its own copy of the landing flag, two registers
       behind its grants; an assertion compares it with the band store's.
     - lane bench
   * - O9
     - The skid and the larger queues add 770 um2, and the start in the
       frozen outline rises to 69.4%, above the floorplan check's 68%.
     - moderate
     - The layout routes with no global-route overflow (7 gcell edges
       over the adjusted capacity, all with free tracks) and no DRC
       marker; the ceiling for a later netlist is now 70%.
     - floorplan check, run release-1.1
   * - O10
     - Repair after the clock tree took the SLVT share to 30.7%, and the
       recovery stopped at once, because the worst slack was already
       under its 10 ps floor.
     - moderate
     - The floor is the slack before recovery where that is lower, a
       group that breaks it is retried in smaller groups, and cells with
       under 20 ps of slack keep SLVT: 4,675 cells back to LVT, 25.8%.
     - SLVT check, run release-1.1
   * - O11
     - At 612.18 ps the chroma filter units missed by 71 ps at placement
       (``s1_px`` to ``s2_px`` through the 6-tap sums, 114 endpoints) and the
       luma units by 47 ps (stage 1 partial sums to ``s2_px`` through the
       14-tap sums, 312 endpoints). The edge sum at the input missed by 55 ps.
     - serious
     - Chroma units register the inner pairs p0 + p1 and q0 + q1, which
       brings every 6-tap sum to four operands (22 flops a unit). Luma units
       register p0..p4, p4 + p5 + 4 p6 and p2..p4 + 3 p6 in place of p4..p6
       and 3 p6 (6 flops a unit). The edge sum adds the magnitudes in ones'
       complement with the signs as carries. ``DBF_LAT`` stays 2. Placed at
       612.18 ps: chroma -5.7 ps, luma -6.1 ps.
     - unit bench (DBF luma and chroma), lane bench
   * - O12
     - The direction search missed by 49 ps (line registers to ``squared``,
       320 endpoints with ``weighted`` and the lines behind the filters).
     - serious
     - The constant of a negative line is a row of the squarer's tree
       instead of an adder ahead of it. No flops change and ``DIR_LAT``
       stays 15. Placed at 612.18 ps: -7.5 ps, on the lines that are loaded
       from the luma filters' outputs.
     - unit bench (direction search), lane bench
   * - O13
     - The pixel units missed by 45 ps (``s3_sec_near`` to ``s4_sum``, 248
       endpoints), with stages 2, 3 and 5 also short of the period.
     - serious
     - Stage 2 stores a below-center magnitude inverted, and stage 3 adds
       the missing one with the sign bit. Stage 3 also sums the primary taps
       by the strength's bit 2, so stage 4 adds four operands instead of six
       (6 flops fewer a unit). ``CDEF_LAT`` stays 5, although one more stage
       would not lengthen the 28-cycle interval, because the CDEF stage
       starts without waiting for the pixel pipeline to drain. Placed at
       612.18 ps: -3.0 ps.
     - unit bench (CDEF pixel), lane bench
   * - O14
     - ``s_smp_tvalid`` reached the skid's entry clock-gate enables through
       the push term (-50 ps on the routed layout at 612 ps).
     - moderate
     - The write entry, which is always empty, loads whenever the port is
       ready, and ``in_valid`` only updates the count. Placed at 612.18 ps
       the input ports have 29.2 ps of slack.
     - top-level testbench (workload, stalls, resets)
   * - O15
     - At 612.18 ps the routed ECO's repair works from the worst endpoint
       and stopped at -44.2 ps on an input port path, leaving 335 other
       endpoints short (run grade-1).
     - serious
     - The ECO stage first gives every cell on a path with less than 5 ps
       of routed setup slack its SLVT twin of the same size, round by
       round, up to 27.5% SLVT, and then repairs and fixes hold. The
       threshold recovery after routing still returns cells with slack to
       LVT. At 1.485 GHz it lifts the input-port paths that sign-off read
       0.9 ps short.
     - sign-off slack at both grades, SLVT check, run release-1.2
   * - O16
     - Every gate copy, which feeds at most 32 registers, drives a root
       buffer that the tree builder sizes as the clock's root (BUFx24): 575
       such buffers drew 9.06 mW at 1.485 GHz and 838 drew 14.35 mW at
       1.6335 GHz, a ninth and a sixth of the cell power (run power-1).
     - moderate
     - After the tree is built, each gated branch's root takes the
       smallest buffer that keeps the slew at its registers within 45 ps
       at the slow corner and their clock between 3 ps earlier and 6 ps
       later than the tree builder left it, so that the tree's balance,
       the skew and the hold at the registers stay. A smaller root loads
       its gate less: a BUFx6f led its registers by 4 ps against the
       BUFx24, which the bound refuses. The gates' enables, scan and test
       are untouched.
     - own skew check, sign-off clocks and slack at both grades, run
       release-1.3
   * - O17
     - Gate copies for groups of 32 registers give 931 clock gates and as
       many gated roots, each toggling with the clock at its input; the
       copies were made for the enables' timing, which depends on how far
       ahead of its registers a copy is clocked, not on the group's size.
     - moderate
     - Copies serve groups of up to 64 registers (474 gates). Each copy
       still stands in the middle of its group, and its root buffer,
       sized as in O16, keeps the copy one buffer ahead of its registers,
       as before. Enable paths are timed at both corners as before, and
       scan enters each copy's test enable from its own buffer.
     - sign-off gating and setup checks at both grades, run release-1.3
   * - O18
     - The SRAMs are hung on the register tree and delayed towards the
       registers' mean; at the fast corner they arrive up to 25 ps after
       it, and their inputs need 50 ps of hold, so 3,284 hold buffers guard
       SRAM inputs at 1.485 GHz (1,583 in release 1.1).
     - minor
     - Each SRAM is fed from its parent leaf or up to three levels higher,
       by one of four buffer sizes, and takes the feed whose estimated
       arrival lies nearest 4 ps after the earliest register, an early one
       priced three times since it widens the skew. The SRAMs stay inside
       the registers' spread, and their read paths gain what their inputs
       give up in setup, which is 50 ps of setup against paths that start
       at a register.
     - own skew check, sign-off hold and setup at both grades, hold causes
       (``scripts/hold_causes.tcl``), run release-1.3
   * - O19
     - Setup repair after the tree rebuilt 22,118 synthesized cells into
       36,241 at 1.485 GHz and kept whatever slack it won, so about 13,300
       of the 30,846 cells added after synthesis are grown logic, and the
       repairs never judged power.
     - moderate
     - From the clock tree on, repair gives slack beyond its target back
       to area and power, and the tree builder and the repairs price power
       on the workload: the layout tool replays the workload run's port
       dump on the netlist, with 1% of power worth 2% of area, while the
       price of period stays ten times higher (5% closed 1.485 GHz but
       missed 1.6335 GHz by 19 ps in our extraction). Setup repair aims
       5 ps past its target, so that the slack it gives back leaves a
       margin. The SRAMs' read data
       cannot be simulated there and move at random, so the repairs see
       data and logic power high; sign-off judges the result on the real
       workload.
     - sign-off power and slack at both grades, SLVT check, run
       release-1.3
   * - O20
     - The route and ECO stages read the constraints before the global
       routes or the routed extraction, and the port budgets count from
       the registers' mean clock arrival when they are read, so they took
       the estimate's arrivals, about 9 ps early at 1.6335 GHz. Input ports
       that the router read at -0.4 ps failed sign-off at -8.8 ps (run
       power-2).
     - serious
     - Both stages read the constraints again once the wires that time
       their repair are in place, as the clock stage already did after the
       tree. The same layout then reads -9.6 ps in our timer.
     - sign-off slack at both grades, run release-1.3
   * - O21
     - Setup repair at placement takes out the port buffer of
       ``s_smp_tvalid`` at 1.485 GHz; release 1.2 passed sign-off's port
       buffer check only because hold repair later put a buffer there, and
       a layout without that hold buffer failed it (run power-2).
     - moderate
     - The repairs from the clock tree on keep port buffers, and the ECO
       stage puts a buffer beside the pin of any input that still reaches
       a cell other than a buffer, before its repair, which then times it.
     - sign-off electrical check at both grades, run release-1.3
   * - O22
     - At 1.6335 GHz the hand-off timing model read ``s_axil_wready`` 10.7
       ps more pessimistic than the netlist, against the hand-off check's
       5 ps (run signoff-7). Placement repair had rebuilt the port's AND3
       into an AND3x1 that feeds an AND2x2 whose other input is also an
       input of the AND3. In one timing session the model writer put that
       arc 9.7 to 9.9 ps above the netlist's own arrival at every output
       load; resizing cells on the path left the excess between 9.8 and
       10.6 ps, and with the AND2's arc from that shared input disabled it
       fell to 4.5 ps (run handoff-1).
     - moderate
     - The gate that drives each AXI4-Lite output keeps its synthesized
       form from placement on, and is freed only while the ports get their
       buffers. These outputs leave on the half-rate clock with more than
       200 ps to spare, so they need no repair.
     - ``make check-handoff`` at both grades, run signoff-9
   * - O23
     - With O22 the placement moved, and the register leaves lay 107 to
       240 um from the band-store banks. The SRAM feed, sought along the
       nearest leaf's parent and three levels above it, then clocked the
       banks at 288 to 333 ps against a target of 281 ps on placement
       wires, six of them from one net, and the routed layout read 72.1 ps
       of skew at FF in the own check, against 60 ps; SRAM-input hold
       buffers rose from 2,224 to 5,423 (run signoff-8, stopped there).
     - serious
     - The feed may also come from the output of any of the twelve clock
       buffers nearest the SRAM's clock pin that reach the clock port
       through buffers alone, and a net other than the SRAM's own parent
       takes two SRAM feeds at most.
     - own skew check at both grades, run signoff-9
   * - O24
     - The handed-off constraints fold the clock arrival of the register
       nearest the domain's mean into each port delay, and the layout
       database's session chose it. At 1.6335 GHz two registers lay
       0.0009 ps from the mean; the database's session and a session on
       the handed-off netlist and extraction chose different ones, and the
       fast budgets differed by 0.27 ps from those that our constraints
       give on the netlist, which the hand-off check fails (a trial layout
       with O23, run handoff-1).
     - minor
     - Each mode's constraints at each corner are written in a session of
       their own on the handed-off netlist and extraction, loaded as a top
       level loads them.
     - ``make check-handoff`` at both grades, run signoff-9
   * - O25
     - At 1.6335 GHz, setup repair after the clock tree started 175 ps
       short and, at the layout tool's high effort, wrote logic anew from
       nearby nets as well as from each cone's own leaves: 41,290 cells of
       the clock stage's netlist came from the rebuild, the logic grew by
       1,332 um2 in that stage, and the cell area ended 0.3% over release
       1.2's (run signoff-9).
     - minor
     - The clock stage's setup repair rebuilds each cone from its own
       leaves alone; the route and ECO stages keep the full rebuild for the
       few paths left, and the ECO upgrades thresholds on paths under 8 ps
       instead of 5, which gives back the setup that the clock stage no
       longer wins. Cell area fell by 5.2% at 1.6335 GHz and 3.6% at
       1.485 GHz.
     - sign-off area, slack and SLVT checks at both grades, run signoff-10
   * - O26
     - Each of the three repair stages padded hold to 10 ps past the check
       on its own parasitics, so buffers placed for one stage's estimate
       were kept when the next stage's wires moved the clock arrivals, and
       the next stage padded again: 2,792, 2,618 and 1,105 hold buffers at
       1.485 GHz (run signoff-9).
     - minor
     - Every stage repairs hold to 6 ps past the check. Sign-off's hold
       check already counts 8 ps of uncertainty and 5% OCV, and 6 ps still
       covers the 4 to 6 ps that a top level's flat timing may lose inside
       the block. Leaving hold repair out of the clock stage (trial H) and
       lending hold repair the kit's hold cells (trial I) were tried and
       dropped.
     - sign-off hold at both grades, ``scripts/hold_causes.tcl``, run
       signoff-10
   * - D1
     - In the lane the result valid and the band-store read request are
       ANDed with the lane's own stall copy. At two lanes a write from
       lane 0 raises the packer's stall request, which lane 1's copy must
       capture in the same 673.4 ps cycle, and lane 1's read request
       reaches lane 0's grant, its slot clock gate and all eight banks
       through the arbiter in that cycle. Each path crosses two lane edges
       with their port buffers, where the one-lane stall loop had +55.7 ps
       at SS.
     - serious
     - The lane exports the valid and the request before its stall term
       (``SPLIT_STALL`` in the two-lane package), and the packer and the
       read arbiter AND them with stall copies of their own placed beside
       them. The one-lane package keeps the lane's own term, so the
       released netlists are unchanged.
     - stall runs at two lanes (``make two-lanes``), packer and band-store
       unit benches at ``SPLIT_STALL`` = 1, the stall loop timed across
       the lane edge with the six stall copies counted (run
       derivative-1)
   * - D2
     - 165,000 cells and 14,767 um2 of SRAM give a 63% core of about
       311 x 207 um. The two lanes with their four stores hold about
       24,500 um2, so in the east half each lane would start at 76% or
       more, above the block's 70% ceiling, and at 63% the lanes would
       leave about 11 um of width for the scheduler, the parameter store
       and the broadcast. The floorplan tool counts each lane at its full
       outline.
     - serious
     - The outline stays 3:2 at 63% counted flat (318.33 x 212.22 um from
       the trial netlists). The lane outline (216.0 x 92.88 um) starts at
       66.4% and the top at 61.1% over its core less the lanes. The band
       store splits into a south and a north row, and the parameter
       store, the scheduler, the broadcast and the arbiter stand between
       them, beside the channel between the lanes.
     - ``make check-floorplan-derivative`` (outlines, lane places and
       the start of each level and counted flat: 65.95%, 61.40% and
       62.86%) with its self-test; runs partition-1 and derivative-1,
       where the top does not route
   * - D3
     - ``lfs_lane`` defaults to ``PIXEL_UNITS`` = 2, ``SHARED_LAND`` = 0
       and ``LANE_BITS`` = 3. With its overrides removed and only the
       index, lane count and store pairs moved, the lane at two lanes
       would drive two pixel units into a packer built for four, use the
       two-part skid that the two-lane run shows failing at output beat
       8, and run 14.75 cycles per job against the 12.89 needed.
     - serious
     - One package per configuration supplies every size, the top has no
       parameters and refuses sizes that do not fit each other, and the
       lane's parameters take the package's values with no override
       from the top. The lane index is a port.
     - the locked bench at two lanes reads ``NUM_LANES`` 2 back and
       passes (``make two-lanes``, run two-lanes-2); one-lane netlists
       byte-identical to release 1.3's at both grades (run partition-1)
   * - D4
     - The plan fixed the outline before the first routed layout, but the
       requirements fix it at RTL freeze and forbid later growth.
     - minor
     - Both outlines are fixed at the derivative's RTL freeze from the
       trial netlists (``flow/derivative.tcl``).
     - ``make check-floorplan-derivative``, which compares both
       outlines with ``flow/derivative.tcl``, and its self-test
   * - E1
     - A W1C write to STATUS whose BVALID rises on the ``clk`` edge that
       sets an error bit clears that bit, because the scheduler applies
       the clear one edge after BVALID.
     - serious
     - The clear spares a bit that was set on the edge before it.
     - ``make directed``, scenario ``w1c`` at one and two lanes
   * - E2
     - Outside resynchronisation, a header and a first sample beat whose
       numbers differ are both kept. The beat is later paired with a
       younger header, whose records are then applied to the faulty
       segment's samples, and the frame starts between are dropped.
     - serious
     - Both belong to the faulty segment and are dropped.
     - ``make directed``, scenario ``number``
   * - E3
     - A segment taken whole at both ports is aborted by the next
       segment's fault while its last record words wait in the parameter
       input stage.
     - serious
     - A segment is aborted only while its last beat or word is not yet
       taken at a port. Ingest and the broadcast count the segment ends
       held in their input stages.
     - ``make directed``, scenario ``whole`` (a sweep of gaps and
       record delays)
   * - E4
     - At two lanes, each block went to the lowest free lane. A younger
       block finished in lane 1 while lane 0 held older ones, its
       results filled the packer's skid and the stall froze both lanes
       for good, without backpressure.
     - serious
     - The lanes take blocks in turn, so they finish them in issue order.
     - ``make directed``, scenario ``starve`` (STALLS must stay 0)
   * - E5
     - The M7 bands held a third of the core width, 1,302 of the block's
       3,968 M7 tracks (32.8%), short of a third of the tracks.
     - serious
     - The bands are sized and checked on the M7 tracks of the whole die
       width: 1,326 tracks in six bands of 14.144 um. The derivative's
       levels follow the same rule.
     - ``make check-floorplan`` (``m7_reserved_tracks``) and
       ``make check-floorplan-derivative``, each with its self-test
