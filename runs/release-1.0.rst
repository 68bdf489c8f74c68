Release 1.0
===========

Run release-1.0 is one ``make signoff`` on a clean checkout of ``6494565``
with ``SIGNOFF_RELEASE=release`` and ``SIGNOFF_CORES=14``, into an empty
build folder. Layouts ran at the fixed eight threads. It built the frozen
tile, then the frozen top and the ECO tile side by side, then the subsystem
with the ECO tile, and signed off all four levels twice, once as usual with
``--record`` and once with the release bars. You repeat it with::

    make signoff SIGNOFF_RELEASE=release SIGNOFF_CORES=14

Each layout equals that of the earlier runs: the frozen tile and top those of
the make signoff of ``cb34f39`` (runs signoff-tile-11 and signoff-top-4), and
the ECO tile that of run tile-eco-3, with equal DEF files.

Verdicts
--------

====================  =====================================  ============  ==============
Level                 Sign-off                               Release bars  Open
====================  =====================================  ============  ==============
link_tile             SIGNOFF PASS (signoff-tile-12)         SIGNOFF PASS  none
link_tile_eco         SIGNOFF PASS (signoff-tile-eco-3)      SIGNOFF PASS  none
link_subsystem        SIGNOFF OPEN (signoff-top-5)           SIGNOFF FAIL  ir (tool item)
link_subsystem_eco    SIGNOFF OPEN (signoff-top-eco-2)       SIGNOFF FAIL  ir (tool item)
====================  =====================================  ============  ==============

The release bars allow no open item, so both subsystems fail them on the
drop alone. Every other check passed at every level.

::

    link_tile: SIGNOFF PASS
    link_subsystem: SIGNOFF OPEN
        open     ir (tool item): 6.6573 % (at most 2.2), 46.6 mV at u_tile7 (143.316, 33.745)
    link_tile_eco: SIGNOFF PASS
    link_subsystem_eco: SIGNOFF OPEN
        open     ir (tool item): 6.6887 % (at most 2.2), 46.8 mV at u_tile7 (143.316, 33.745)
    Runs with the release bars (signoff run --release)
        link_tile            SIGNOFF PASS     exit 0, 47 min
        link_tile_eco        SIGNOFF PASS     exit 0, 66 min
        link_subsystem       SIGNOFF FAIL     exit 1, 113 min
        link_subsystem_eco   SIGNOFF FAIL     exit 1, 124 min
    signoff_summary: FAIL: 1 problems: signoff-top: FAIL

The summary's one problem is the killed step. With the run again added to its
step table (``signoff-top-rerun``, SIGNOFF OPEN on ir alone) every level
stands as above, and every other step passed.

Figures
-------

The subsystems' run of the frozen top was killed by the kernel for want of
memory 29 minutes in, with four sign-off runs and the own checks at once
(``Out of memory: Killed process ... (python3)``, 6.7 GB). It was run again
alone, with ``--record``, on the same build (signoff-top-5), and the drop
estimates read that run.

==========================  ==============  ==============  ==================  ==================
Figure                      link_tile       link_tile_eco   link_subsystem      ECO subsystem
==========================  ==============  ==============  ==================  ==================
setup slack                 +10.2 ps        +10.2 ps        +14.8 ps            +14.8 ps
hold slack                  +11.1 ps        +8.7 ps         +14.6 ps            +14.6 ps
placed cells                50,328          50,913          35,228              35,228
power                       40.96 mW        41.16 mW        349.1 mW            350.5 mW
static drop (sign-off)      0.52%           0.52%           6.66% (tool item)   6.69% (tool item)
line / branch coverage      99.65 / 98.74%  99.66 / 99.02%  99.7 / 98.8%        99.7 / 99.1%
mutants, all / control      93.3 / 95.0%    93.3 / 95.0%    93.3 / 95.0%        93.3 / 95.0%
design-rule markers         0               0               0                   0
==========================  ==============  ==============  ==================  ==================

The tile draws left survivors 9, 11 and 90 (frozen) and 10, 12 and 90 (ECO),
the same three places in the frozen RTL. The top draws left 0, 6 and 93, frozen and ECO.
The Verification guide gives each survivor's status.

Own checks
----------

Every own check and its broken twin passed, among them the ECO stage's
lane-cone check (``eco-lane-check-broken``) and the ECO subsystem's chain
list check (``eco-top-chains-broken``).

::

    Flat timing of link_subsystem with 8 tiles (ps)
    func     slow         12.4          0.0       35.6          0.0        0       0
    func     fast        239.6          0.0       15.1          0.0        0       0
    Flat timing of link_subsystem with the ECO tile (ps)
    func     slow         12.4          0.0       25.8          0.0        0       0
    func     fast        239.6          0.0        9.0          0.0        0       0

::

    top_drop (frozen and ECO subsystem alike)
    Rail   Top grid  Tile own     Sum  Verdict
    VDD      1.390%    0.515%  1.905%  pass
    VSS      1.404%    0.515%  1.920%  pass
    Limits: top grid 2.2%, tile own 0.8%, sum 3.0% of 0.7 V

A later build of ``9e61f68`` with the same command gave 1.405% (VSS) and
1.906% (VDD sum) on an equal top layout, so the third decimal of the estimate
does not repeat from run to run. The estimate prints two decimals from
release 1.1 on, and these figures read 1.39%, 1.40%, 1.91% and 1.92% at that
precision.

Not run
-------

No step was skipped. The global-route overflow (2 tracks in the tile, 3 at
the top) stays open as a project item, and the subsystems' drop stays a
tool item with the own estimate in its place.
