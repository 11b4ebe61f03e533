Run 03: equivalence of the placed chip
=======================================

The first equivalence checks of the globally placed netlists against the RTL (``make -f flow/flow.mk
flow-equivalence``) passed for the lane and failed for the chip: NOT-EQUIVALENT, first at the
``u_pads.u_pad_ret_d2`` output, with 5,370 register inputs that differ and ``u_deskew.link_width`` among the
suspects.

Two causes were separated by checking each database of the chip in turn. First, the RTL was being edited
while the flow ran, and the reference was built from the files of a later moment than the netlist. Synthesis
now copies the RTL it reads into its build folder, and the reference is built from that copy. Second, with
the RTL settled, the synthesized netlist and ``1_synth.odb`` passed, while ``2_floorplan.odb`` and every later
database failed, and so did a netlist with nothing but the scan flop swap applied to ``1_synth.odb``. The
checker's report lists ``u_pads.u_pad_scan_en.p2c`` as a free leaf at 1: it takes the 70 pad cells as boxes
compared at their pins, so the core side of the ``scan_en`` pad is free, and the scan flops select their
scan input. In the lane, ``scan_en`` is a port that the job holds at 0, so the lane passed.

The chip's reference and netlist are now both compared with every signal pad written as a wire
(``flow/pads_as_wires.py``), which lets the held ``scan_en`` reach the flops. The check then passed.

.. list-table::
   :header-rows: 1

   * - Netlist of the chip
     - Result
   * - Synthesized netlist, ``1_synth.odb``
     - EQUIVALENT
   * - ``1_synth.odb`` with the scan flop swap, pads as boxes
     - NOT-EQUIVALENT (exit 1)
   * - The same, pads as wires in both designs
     - EQUIVALENT (6 s)
   * - ``3_3_place_gp.odb``, pads as wires, commit 5d28b89
     - EQUIVALENT (4 s; lane 3 s)

What the pass claims is listed by the checker: registers free, not paired one to one; ``scan_en`` held at 0;
an x of the reference may be any value; glitches on clocks and resets not looked for. The scan paths
themselves are not checked, since the chains are not stitched yet.
