Elastic-buffer ECO
==================

This folder holds the elastic-buffer ECO as patches against the frozen RTL and
testbench, which stay unchanged so that the build still makes the frozen tile.
The *Ballater-PLT link subsystem* specification, section *Elastic-buffer ECO*,
describes the change.

==============  ==============================================================
File            Content
==============  ==============================================================
``rtl.patch``   the RTL change, against ``rtl/``
``tb.patch``    the testbench change, against ``tb/``
``eco.mk``      make rules that apply and regenerate the patches
==============  ==============================================================

Applying the patches
--------------------

``make eco-src`` copies ``rtl/``, ``tb/`` and ``tests/`` to ``build/eco/src``
and applies both patches there with ``patch -p1 --fuzz=0``. If a hunk does not
apply exactly, the rule stops with an error and leaves the rejected hunk beside
the file. The rule runs again whenever a patch or a frozen file changes.

``make test-eco`` runs sign-off's source, bench and mutant checks on the
patched sources, through the ECO's own configurations, which name the patched
files under ``build/eco/src``. ``make eco-synth`` synthesizes the patched tile
into ``build/eco/synth`` with the frozen tile's script and constraints.

Changing the patches
--------------------

The patches were made with ``diff -ruN`` between a copy of the frozen files
(``a/``) and an edited copy (``b/``), with the time stamps taken off the file
headers. To change them:

1. Run ``make eco-edit``, which writes the frozen copy to ``build/eco/edit/a``
   and the patched copy to ``build/eco/edit/b``.
2. Edit the files under ``build/eco/edit/b``.
3. Run ``make eco-patches``, which writes ``rtl.patch`` and ``tb.patch`` again
   from the two copies, then ``make eco-src``.

Never edit ``rtl/``, ``tb/`` or ``tests/`` for the ECO itself.
