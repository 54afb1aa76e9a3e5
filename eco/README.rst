======================================
Engineering changes of earlier layouts
======================================

Two releases were made by engineering changes on a routed layout, and the
layout of the head no longer needs either change, because each was folded
into the RTL and the head is laid out by the whole flow. Their scripts and
patches are kept here as they stood at the commits that ran them. They are
not part of the build, of ``make ci`` or of ``make signoff`` at the head,
and they run only from a checkout of their own commit, where they stand at
the paths listed below.

================  ========  ==============================================  ==================================
Change            Commit    Files here and their paths at that commit       Run at that commit
================  ========  ==============================================  ==================================
ECO 1, overload   266e592   release_1.1: eco1.mk (eco/), rtl.patch (eco/),  ``make signoff`` (release 1.1,
status on                   bench.patch (eco/), eco1.tcl (flow/),           record runs/eco1.rst)
release 1.0                 gimpo_det_eco1.toml (signoff/)
Status clear in   1003231   release_2.2: eco2.mk, checks.mk, layers.mk,     ``make signoff`` (release 2.2,
metal on                    rtl.patch, bench.patch (eco/), eco2.tcl         record runs/eco2.rst)
release 2.1                 (flow/), eco_netlist.py (scripts/),
                            gimpo_det_175_eco2.toml (signoff/)
================  ========  ==============================================  ==================================

Release 2.5 was laid out again by the whole flow, and no engineering
change was made on its routed database.
