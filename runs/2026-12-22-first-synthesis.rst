First synthesis and the deskew depth
====================================

The first synthesis of the full RTL decides `DESKEW_DEPTH`, which the plan leaves at 8 to 14 words after trial synthesis, to bring the cell count nearest the planned 36,000.

Run
---

Yosys with read_slang and ABC against `sky130_fd_sc_hd__ss_100C_1v60`, flat, with the SRAMs as black boxes and the clock gates kept (`make synth`, report `build/uta/reports/synth_cells.txt`). The first run was on the first-pass RTL at `DESKEW_DEPTH` 12, in the working tree just before commit f50fe76. The second was the CI run on commit 46ea46d at depth 8, from an empty build folder.

.. list-table:: Cells per unit (hierarchical count; the flat netlist is about 2% smaller)
   :header-rows: 1

   * - Unit
     - Depth 12, first pass
     - Depth 8, 46ea46d
   * - `uta_frontend` (x2)
     - 2 x 5,475
     - 2 x 3,304
   * - `uta_merge`
     - 5,733
     - 5,926
   * - `uta_fcs` with its CRC slots, lane-0 buffer and flags
     - 22,660
     - 22,696
   * - of which `uta_frame_flags` (skip and restart flags)
     - 10,706
     - 10,637
   * - `uta_context`
     - 5,478
     - 5,334
   * - `uta_grant`
     - 6,385
     - 4,366
   * - `uta_record`
     - 1,314
     - 1,314
   * - `uta_counters`
     - 2,148
     - 2,161
   * - `uta_regs`
     - 637
     - 642
   * - top
     - 79
     - 50
   * - total
     - 55,384
     - 49,097

Decision
--------

The design is off the planned 36,000 at any depth. At the depth limit of 8 it comes nearest, with 49,097 cells (48,287 flat), so `DESKEW_DEPTH` is 8. The skew tolerance follows as 8 x 12.8 ns = 102.4 ns, and the grant queue as 12 entries. The specification's planned size is corrected to the measured count.

Two units are well above the plan. The FCS engine holds 1,024 flag bits (the skip flags, and the restart flags that keep restarts out of the lane-0 write buffer) with four write ports and two read ports, which alone is 10,500 cells. The front ends hold the deskew FIFOs, whose entries carry the decoded header fields beside the 128 data bits. No logic was added or removed to reach a size.

The count is within the sign-off size bar (1.5 times the locked `cells` of 72,000).
