Run 26: the kit's extra DRC rules on the release 1.0 chip
=========================================================

Sign-off leaves the kit's extra DRC rules out at the chip, because a release of over 10,000 cells
does, so they had never been run on it. The chip's configuration now lives in
``signoff/lrx_chip_base.toml``. ``signoff/lrx_chip.toml`` adds ``extra_rules = false`` as before, and
``signoff/lrx_chip_extra.toml`` turns the rules on under the name ``lrx_chip-extra``. A variable could
not serve, since the key takes only a boolean, and an including file cannot override it.

We ran the extra rules on the layout of commit 1fff1d6, whose design and flow are release 1.0's. The
build was the flow's own (synthesis to GDS on eight threads), copied to a folder of its own so that
other runs could go on beside it::

    signoff run signoff/lrx_chip_extra.toml --only drc --out DRC_FOLDER -j 3

The run took 44 minutes. The deck ran 863 rules against the 591 of a normal run. The extra rules ran
in six parts of one thread each, three at a time (the largest took 31 minutes and 4 GB). From the
report::

    PASS  drc          3 of 3 items passed, 2650 s
          note: not counted: 785 markers inside black boxes, where a bond pad meets its I/O cell
          (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    extra0.log: Number of DRC errors for maximum rule set: 0
    ...
    extra5.log: Number of DRC errors for maximum rule set: 0

No extra rule gave a marker, so nothing needed fixing. The 785 pad markers are the same as in every
normal run, and sign-off leaves them out for the reason it gives. The run was repeated on the release
1.1 layout in run 27.

=====================  ==================  ==================
figure                 normal drc          extra rules
=====================  ==================  ==================
rules run              591                 863
markers counted        0                   0
time                   15 minutes          44 minutes
=====================  ==================  ==================
