Clock gating trials
===================

Two tile layouts with clock gates inferred in synthesis were measured for
power on the testbench's workload with sign-off's power check alone
(``signoff run signoff/link_tile.toml --only power``). Both ran the route and
finish stages from a scratch copy of the settings with the global-route limit
raised, since the flow of the time overflowed; the overflow belongs to the
clock-tree and placement work of the revision and does not touch these
figures.

- Run gating-1 gated every set of eight or more registers that share an
  enable (synthesis of ``22e5b3f``: 323 inferred gates beside the RTL's eight),
  on the flow of ``4486a33``, without spare cells.
- Run gating-2 gated only the sets whose enable is on in at most a fifth of
  the workload's cycles, by the enable table of record *Release 1.1 power*
  (synthesis of ``5e2489f``: 71 inferred gates for 556 registers), on the flow
  of that commit, with spare cells. Synthesis left 1,024 bits of the listed
  sets ungated, with the note that their enable is late or untimed. They are
  the receive skid entries, the largest listed saving (1.06 mW estimated).

The power split below is by cell kind, from each run's instance table
(``power/instances.tsv``), with release 1.1's tile for comparison.

==========================  ======================  ======================  ======================
Cells                       release-1.1             gating-1                gating-2
==========================  ======================  ======================  ======================
scan flops                  9,156, 13.47 mW         9,153, 12.64 mW         9,232, 13.01 mW
clock buffers               407, 4.76 mW            673, 5.62 mW            622, 4.98 mW
clock gates                 8, 0.01 mW              331, 0.42 mW            79, 0.05 mW
repair buffers              3,528, 1.25 mW          3,703, 1.16 mW          3,798, 1.29 mW
hold cells (``hold*``)      4,021, 0.79 mW          5,124, 0.84 mW          4,488, 0.78 mW
other logic (1)             6.47 mW                 6.09 mW                 6.46 mW
RAMs                        14.11 mW                14.10 mW                14.11 mW
total (sign-off)            41.27 mW                41.18 mW                40.98 mW
clock network (sign-off)    4.87 mW                 6.04 mW                 5.03 mW
==========================  ======================  ======================  ======================

(1) Without port buffers and the delay cells that no hold repair named.

In gating-1 the 3,293 flops behind a gate drew 1.02 uW each and the 5,874
free ones 1.58 uW, since most enables in the sets of eight or more are on in
most cycles. The registers saved 0.83 mW, and the gates and the larger tree
below them cost 1.27 mW, so the tile came out at the release's figure. In
gating-2 the 1,389 gated flops (the replay data words, the replay index words
behind the RTL's gates, and the sequence and field words) drew 0.18 uW each.
The flops saved 0.46 mW, but the tile only 0.29 mW in all, because the tree
of that flow used 622 clock buffers against the release's 407.

Neither run meets the tile's power target of 38.0 mW. The flow keeps the
selective gating of gating-2, and the clock tree's buffer count is the next
lever.
