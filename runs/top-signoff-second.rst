Second whole sign-off of the subsystem
======================================

``signoff run signoff/link_subsystem.toml --record`` on run top-6 (flow of
``8a9fd20``, tile views of run tile-10, testbench of ``3b213d1``), 47 minutes
at ten threads. The verdict was SIGNOFF FAIL, but only because the pending row
of the first run's design-rule fault was still listed when the run started:

::

    FAIL  drc          3 of 4 items passed, 2837 s
        fail pending/*: nothing fails under the pending row link_subsystem:drc: remove the row
        note: the deck ran on 429 of the die's 2144 windows; --seed draws others
        note: 307780 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  ir           0 of 2 items passed, 1470 s
        fail drop/VDD: 9.2879 % (at most 2.2), 65 mV at u_tile1 (524.88, 177.361) [open: tool: ...]
    SIGNOFF FAIL link_subsystem (not signed off): 27 passed; failed: drc; open: ir

The deck found no judged marker. The first run (signoff-top-2) found 3,440
markers of M4.W.3 in the same number of windows, 429 of 2,144, drawn over all
eight tile instances; this run, on the tiles with 0.16 um M6 straps, found
none, and no other judged rule fired. The windows are a sample, as the
command documents, so this is the evidence that the class is gone, not a
check of every window.

======================  ===============  ===============
Figure                  signoff-top-2    signoff-top-3
======================  ===============  ===============
setup slack (SS)        +67.2 ps         +19.8 ps
hold slack (FF)         +16.2 ps         +16.0 ps
M4.W.3 markers          3,440            0
drop (point loads)      6.69%            9.29%
power                   348.4 mW         349.1 mW
mutants, control        93.3%, 85.0%     93.3%, 85.0%
lines, branches         99.7%, 98.8%     99.7%, 98.8%
======================  ===============  ===============

The drop check still draws each tile's power at one node at its centre; with
the tile's M6 straps at 0.16 um the current crowds through fewer V6 cuts there,
and the figure rose to 9.29%. It stays a tool item. The project's own estimate
(``make top-drop``) read 2.68% (VDD) and 3.34% (VSS) on this grid, over the
top's 2.2% share. The peak lay on each tile's lowest M6 strap of the net, 15.6
to 17.6 um below the nearest M8 strap of the net, since the M7 straps over a
tile stop at its edge. The mesh was therefore made twice as dense (run top-8,
M8 and M9 straps every 10 um a net), which the estimate put at 1.39% and 1.40%
on that layout's placement.

Flat timing of top-6 with tile-10 (run flat-4) failed func and shift at SS by
3.2 ps on core_rst_n to tile 4's reset synchronizer: the top took 521.5 ps of
the reset spread against its 450 ps share, because its constraints bounded the
whole 900 ps only through the tile's timing model. Run top-8 bounds each reset
to the tile pins by 450 ps, and there the top's share is at most 132 ps and
flat timing passes all four sessions (func SS +12.4 ps, hold +15.1 ps).
