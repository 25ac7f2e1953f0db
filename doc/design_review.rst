Cooktown-LFS design review
==========================

Each row is a fault shown by working a concrete case through the design
specification, with the fix now in it and what covers it. R1 to R12 were
found before design work started, C1 to C4 later from the specification
itself, and T1 from trial synthesis. Tests are named by their testbench
run, and layout and synthesis results by their record in ``runs/``.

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
