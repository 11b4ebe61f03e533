Earlier ECOs
============

These are the scripts, patches and sign-off configurations of the ECOs that earlier releases made on
routed databases. The current layout is built from rtl/ by ``make signoff`` and needs none of them,
so no target of the Makefile or of CI reads this folder. Each set runs only at its release's commit,
where the flow, the RTL and the paths that it names are as it expects (the sign-off configurations
then lie in signoff/).

===============  ==============================================================  =======  =======
ECO              files                                                           release  commit
===============  ==============================================================  =======  =======
crosstalk        eco.mk, crosstalk_eco.tcl, hold_eco.tcl,                        1.2      dd01452
                 signoff/lrx_chip_eco.toml, signoff/lrx_lane_eco.toml
functional       feco.mk, functional_eco.tcl, feco_fill.tcl, fill_windows.py,    1.3      c2ebb64
                 write_def.tcl, rtl.mk, rtl_release_1.1.sha256,
                 underflow_clear.patch, signoff/lrx_chip_feco*.toml,
                 signoff/lrx_chip_eco_extra.toml
metal-only       meco.mk, metal_eco.tcl, meco_timing.tcl, check_parasitics.py,   2.1      92da4bd
                 update_chains.py, offset_binary_rtl.patch,
                 offset_binary_tb.patch, signoff/lrx_chip_meco*.toml
===============  ==============================================================  =======  =======

The files are as they stand at the commit named. Release 1.3's build at c2ebb64 runs the crosstalk
ECO first and then the functional ECO, both on release 1.1's layout.
