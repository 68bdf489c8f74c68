Fold check of revision B
========================

Run fold-b is one ``make fold-check`` and one ``make fold-check-broken`` on a
clean checkout of ``43eed91``, from an empty ``build/fold`` and
``build/link_tile/synth``, at four threads. You repeat it with::

    make fold-check fold-check-broken THREADS=4

The check writes tag ``v1.1`` (``38566da``) to ``build/fold/v1.1``, copies its
``rtl/``, ``tb/`` and ``tests/`` and applies ``rtl.patch``, ``tb.patch`` and
``initfc.patch`` in that order with ``--fuzz=0``, as the tag's patch rules
did. Every patch applied with no rejected hunk. The result is compared with
the revision's ``rtl/`` and ``tb/`` byte for byte. The release's tile is then
synthesized from the patched sources with the tag's own synthesis script and
constraints, the revision's tile from ``rtl/`` with the current ones, and the
two netlists are compared register by register by the equivalence checker
(``tools/README.rst`` names the tool and the script).

Results
-------

==============================  ==========================================  ========
Step                            Result                                      Verdict
==============================  ==========================================  ========
patches of v1.1                 three applied, no rejected hunk             pass
byte compare                    40 files of ``rtl/`` and 2 of ``tb/``,      pass
                                no difference
synthesis, release 1.1          41,896 cells, 6,231 um2, WNS -93.7 ps       done
synthesis, revision B           41,896 cells, 6,231 um2, WNS -93.7 ps       done
register-by-register compare    0 points differ, 0 undecided                pass
==============================  ==========================================  ========

The comparison proved every pair of registers and every output equal, with the
scan outputs taken off and ``scan_enable`` held at 0, and its script and the
check reported::

    eco_points: 0 points differ, 0 undecided
    fold: PASS the synthesized tiles of release 1.1 and of rtl/ are equal at every point

The two netlists are also equal byte for byte, and equal to the netlist that
run release-1.1 synthesized from its patched sources
(``build/link_tile/eco2/synth/link_tile.v`` of that run). This is expected
because the sources, script, constraints and tool version are the same. The
slack is that of synthesis alone, at SS, before placement, and the area is
that of the standard cells without the six RAMs.

Broken twin
-----------

``make fold-check-broken`` raises the highest legal DROP from 14 to 15 in a
copy of ``rtl/link_pkg.sv`` under ``build/fold/broken``, and ties the output
``link_dl_up`` to 1 in a copy of the revision's synthesized netlist. Both
checks must fail, and they did.

==========================  ==============================================  ==============
Broken input                What the check reported                         Expected
==========================  ==============================================  ==============
``link_pkg.sv`` altered     ``Files .../rtl/link_pkg.sv and .../broken/``   that file alone
                            ``rtl/link_pkg.sv differ``, exit 1
``link_dl_up`` tied to 1    2 points differ: ``link_dl_up`` and             ``link_dl_up``
                            ``u_tile_registers.response_data[0]``           among them
==========================  ==============================================  ==============

The second point is the STATUS read, whose bit 0 is the same net inside the
tile.

Not checked
-----------

The check compares sources and synthesized netlists only. The layout of
revision B is built afresh, so its placed and routed tile is not compared
with release 1.1's ECO tile here. The byte compare leaves out ``tests/``,
which the patches of v1.1 do not change. The fold check took 28 seconds and
the broken twin 4.
