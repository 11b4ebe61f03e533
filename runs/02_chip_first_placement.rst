Run 02: first global placement of the chip
===========================================

The chip's first runs (``make -f flow/flow.mk chip-global-place``, up to commit c8fc6c8) placed the pad ring,
the four lane views and the eight SRAMs by the floorplan generator, and decided four changes.

Pads. ``place_pad -location`` takes the pad's lower edge along its row, not its centre, so the first run put
the northern west pad beyond the row. The generator now gives the edge.

Lanes and macros. ``place_macro`` snaps a macro to the 0.48 um track grid, which moved ``u_lane0`` 0.24 um past
the core's top edge (MPL-0034), and the floorplan check then failed on a macro outside the core. Lane and SRAM
positions are now snapped down to the track grid before they are written. The first placement also had
1,067 cells inside the 5 um keep-out that the check asks around each macro, because no blockage was made; the
generator now puts a placement blockage around every macro, and the check holds it once cells are legalized.

Regions. The deskew region was first drawn as a fixed box beside lanes 1 and 2 of about 131,000 um2, for
194,000 um2 of deskew cells. Regions are now sized from their units' synthesized areas at 60% density, which
made the deskew region about 1,050 um tall across the west strip.

Forwarded outputs. Before the clock tree, ``dac_clk_out`` is ideal and lacks its centring delay, so every
DAC output path reads about -4.97 ns. The run record counts these apart (``forwarded_wns_ns``) and they will
be judged once the tree is built.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Worst path
   * - First global placement, fixed deskew box
     - -0.494
     - -3.090
     - ``u_path.u_accept.expected_ackid[2]`` to ``u_path.u_accept.answer_type[0]``, 12 cells
   * - With keep-outs and sized regions
     - -1.759
     - -14.711
     - ``u_path.u_accept.accept_state[1]`` to ``u_path.u_buffer.bank_address[7][3]``, 10 cells
   * - Detailed placement and setup repair (run 03)
     - -0.222
     - -1.504
     - accept decision into the bank address registers

Both worst paths are the accept decision of the plan's known risk: the decision registers west of the SRAM
column drive the bank address registers in the channels. At global placement the wires give 1.0 to 1.3 ns on
single gates (``nand2_1``, ``o21ai_1``) and the scan flop's setup is 0.64 ns. Repair at detailed placement
brought it within the stage's target. The RTL was not changed.
