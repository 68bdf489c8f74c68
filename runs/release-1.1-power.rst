Release 1.1 power
=================

The tile with both ECOs signs off at 41.27 mW and the subsystem with it at
351.4 mW on the bench workload in run release-1.1 (``38566da``). The
revision's targets are at most 38.0 mW a tile and 330 mW for the subsystem.
This record splits both figures by group and by unit, finds the tile's enable
registers, and ranks the levers. It reads only what run release-1.1 left in
its build folder, and runs no layout or sign-off step. You repeat it with::

    make power-causes POWER_BUILD=/var/cache/ballater/build-release11 POWER_RUN=release-1.1

The target writes its tables to ``build/reports/power``, and
``make power-causes-broken`` shows that the tables fail an instance table that
does not add up to the report and a run without its activity.

How the power was computed
--------------------------

Sign-off computed power in OpenROAD at the typical corner (TT, 0.7 V) on the
routed netlist with its extracted parasitics. The activity of every pin came
from the simulator's run of the workload test on the subsystem bench, with the
tile's routed netlist in place of each tile in turn (eight passes): 10,120 ns at a 1 ns core clock,
1 ns lane clocks and a 4 ns ring clock, every pin annotated and glitches left
out. The RAMs' Liberty is copied without power groups, so each RAM counts at
the fixed figure of the tile's limits (4.0 mW a 256x128 RAM, 1.5 mW a 32x46
register file) plus its pins' switching. At the top, each tile counts at its
own run's 41.27 mW.

``scripts/power_by_unit.py`` sums ``power/instances.tsv`` of each run. It
puts an instance in the clock network when it drives a net of a clock tree
(clock buffers, the clock gates and the RAM clock buffers), in registers when
its cell has a flip-flop or latch, and in other logic otherwise, which gives
the report's clock, register and logic groups within 0.04 mW, the leakage that
the report keeps in each group. A cell named after its module counts to
that module. A gate without such a name (synthesis and repair cells) counts
to the unit of the nearest register, RAM or output port it drives, searched
backwards from every register at once.

Tile
----

Written by scripts/power_by_unit.py, run release-1.1, link_tile_eco2:

===================  ============  =========  ================================
Group                Dynamic (mW)  Share (%)  Report's group with leakage (mW)
===================  ============  =========  ================================
RAMs and macros            14.110       34.2                            14.110
registers                  13.478       32.7                            13.485
clock network               4.873       11.8                             4.873
other logic                 8.770       21.2                             8.804
leakage (all cells)         0.042        0.1                     in each group
total                      41.272      100.0                            41.272
===================  ============  =========  ================================

RAMs and registers take two thirds. Almost all register power is clock power:
a register whose D and QN never move in the workload still draws 1.21 uW
(median of 1,311), against 1.47 uW on average over all 9,170 registers.

Written by scripts/power_by_unit.py, run release-1.1, link_tile_eco2. The RAMs count in their units (8.0 mW in
``u_replay_buffer``, 6.0 mW in ``u_rx_front_end``):

====================  ==============  =====================  ==========  =========
Unit                  Own cells (mW)  Gates by fan-out (mW)  Total (mW)  Share (%)
====================  ==============  =====================  ==========  =========
u_rx_front_end                 9.635                  1.530      11.165       27.1
u_replay_buffer                9.753                  1.150      10.903       26.4
clock network                  0.005                  4.868       4.873       11.8
u_rx_tlp_output                2.100                  1.090       3.190        7.7
u_tx_framer                    1.163                  0.879       2.042        4.9
u_tx_lcrc                      0.631                  1.151       1.782        4.3
u_rx_framer                    1.073                  0.477       1.549        3.8
u_rx_lcrc                      0.280                  0.842       1.122        2.7
u_tx_tlp_input                 0.548                  0.153       0.702        1.7
u_tx_sequencer                 0.347                  0.103       0.450        1.1
u_tx_lane_pipeline             0.298                  0.025       0.323        0.8
u_tx_scrambler_lane0           0.133                  0.144       0.277        0.7
u_tx_scrambler_lane1           0.132                  0.142       0.273        0.7
u_dllp_transmitter             0.151                  0.115       0.265        0.6
u_tx_scrambler_lane3           0.128                  0.136       0.264        0.6
u_tx_scrambler_lane2           0.127                  0.136       0.263        0.6
ports                          0.000                  0.254       0.254        0.6
u_tx_gearbox_lane3             0.126                  0.113       0.239        0.6
u_tx_gearbox_lane1             0.122                  0.106       0.228        0.6
u_tx_gearbox_lane0             0.125                  0.103       0.227        0.6
u_tx_gearbox_lane2             0.124                  0.103       0.227        0.6
u_tile_registers               0.217                  0.002       0.218        0.5
u_dllp_receiver                0.160                  0.024       0.185        0.4
u_credit_counters              0.139                  0.023       0.162        0.4
u_link_control                 0.026                  0.001       0.027        0.1
u_ack_nak_scheduler            0.021                  0.001       0.022        0.1
u_ring_node                    0.019                  0.001       0.020        0.0
u_reset_sync_core              0.003                  0.000       0.003        0.0
u_reset_sync_lane0             0.003                  0.000       0.003        0.0
u_reset_sync_rx_core           0.003                  0.000       0.003        0.0
u_reset_sync_lane3             0.003                  0.000       0.003        0.0
u_reset_sync_lane1             0.003                  0.000       0.003        0.0
u_reset_sync_lane2             0.003                  0.000       0.003        0.0
u_reset_sync_ring              0.001                  0.000       0.001        0.0
====================  ==============  =====================  ==========  =========

Written by scripts/power_by_unit.py, run release-1.1, link_tile_eco2. Hold cells are counted twice, by the repair's names and by
the HB cells, which overlap in 3,855 cells:

===============================================  =====  ==========  ============  ==========================================================
Cells                                            Count  Power (mW)  Leakage (mW)  Largest cell types (mW)
===============================================  =====  ==========  ============  ==========================================================
repair buffers (rebuffer*, fanout*, load_slew*)  3,528       1.251         0.009          INVx2 0.252, BUFx2 0.247, BUFx3 0.242, INVx1 0.204
hold cells (hold*)                               4,021       0.785         0.000    HB1xp67 0.382, HB4xp67 0.122, BUFx2 0.117, HB3xp67 0.096
HB1-HB4 cells                                    4,087       0.706         0.000  HB1xp67 0.429, HB4xp67 0.122, HB3xp67 0.096, HB2xp67 0.059
port buffers (input*, output*)                     647       0.288         0.000      BUFx2 0.223, HB1xp67 0.047, HB2xp67 0.009, BUFx3 0.008
===============================================  =====  ==========  ============  ==========================================================

Subsystem
---------

Written by scripts/power_by_unit.py, run release-1.1, link_subsystem_eco2:

===================  ============  =========  ================================
Group                Dynamic (mW)  Share (%)  Report's group with leakage (mW)
===================  ============  =========  ================================
RAMs and macros           330.180       94.0                           330.180
registers                   6.665        1.9                             6.666
clock network               2.558        0.7                             2.559
other logic                11.964        3.4                            11.979
leakage (all cells)         0.017        0.0                     in each group
total                     351.384      100.0                           351.384
===================  ============  =========  ================================

The top's own cells draw 21.20 mW, and the eight tiles the rest. Written by
scripts/power_by_unit.py, run release-1.1, link_subsystem_eco2:

===================  ==============  =====================  ==========  =========
Unit                 Own cells (mW)  Gates by fan-out (mW)  Total (mW)  Share (%)
===================  ==============  =====================  ==========  =========
tiles                       330.180                  3.642     333.822       95.0
spine stations                6.194                  5.539      11.733        3.3
ports                         0.000                  2.774       2.774        0.8
clock network                 0.000                  2.559       2.559        0.7
band port registers           0.447                  0.023       0.470        0.1
ring root                     0.022                  0.000       0.022        0.0
the rest                      0.003                  0.000       0.003        0.0
===================  ==============  =====================  ==========  =========

Written by scripts/power_by_unit.py, run release-1.1, link_subsystem_eco2:

===============================================  =====  ==========  ============  ==========================================================
Cells                                            Count  Power (mW)  Leakage (mW)  Largest cell types (mW)
===============================================  =====  ==========  ============  ==========================================================
repair buffers (rebuffer*, fanout*, load_slew*)  5,444       6.508         0.010         BUFx3 3.515, BUFx2 2.669, BUFx4 0.114, BUFx6f 0.070
hold cells (hold*)                               7,813       1.641         0.000  HB2xp67 0.812, HB3xp67 0.491, HB1xp67 0.239, HB4xp67 0.091
HB1-HB4 cells                                    9,475       2.096         0.000  HB2xp67 0.944, HB1xp67 0.571, HB3xp67 0.491, HB4xp67 0.091
port buffers (input*, output*)                   4,927       1.734         0.003      BUFx2 1.270, HB1xp67 0.321, HB2xp67 0.131, BUFx4 0.008
===============================================  =====  ==========  ============  ==========================================================

Repair buffers take 6.5 mW of the top's own 21.2 mW, nearly all of it in
BUFx2 and BUFx3 cells. They count in the unit they drive, so the stations and
the tiles' input side carry them in the unit table.

Enable registers of the tile
----------------------------

``scripts/enable_activity.py`` traces the D pin of each of the tile's 9,170
registers back through up to four levels of logic, through buffers and
inverters, to the register's own QN. The routed registers are scan flops
(SDFHx1 and SDFHx2) with only a QN output, so the feedback reaches the AO32 or
OAI22 in front of D through an inverter, or directly where the gate inverts.
For each register with such a loop, it takes the truth table of D over the
nets of that cone and finds the smallest set of nets whose values make D
equal to the register's own Q. That set is the hold condition, and its
complement is the enable a clock gate would take. Registers with the same
condition form one enable group. The clock of each register is traced back
through the tree, and through any clock gate, to its port.

Written by scripts/enable_activity.py, run release-1.1, link_tile_eco2:

===============================================================  =====
Registers                                                        Count
===============================================================  =====
enable register                                                  5,094
no feedback                                                      3,818
feedback, no hold condition                                      178
feedback, cone too wide                                          80
of the enable registers, named as enable flops by synthesis      5,036
of the enable registers, behind one of the existing clock gates  728
registers                                                        9,170
enable groups                                                    1,199
clock gates already in the netlist                               8
===============================================================  =====

The structural trace finds 5,036 of the 5,110 registers that synthesis named
as enable flops (``$_DFFE_``, ``$_SDFFE_``), and 58 more whose mux synthesis
built from separate gates. A synchronous reset that takes priority over the
enable gives a two-net condition (enable and reset). The activity file holds
each net alone, so the duty of such a condition lies between the larger of
the two duties and their sum. The tables take the sum, which understates the
saving, and show the range in the duty column. 728 enable registers, the
replay buffer's index registers and two credit limit registers,
already sit behind one of the eight clock gates, whose clock runs in 4% to 13%
of the cycles. For them a new gate can save only the cycles in which the
existing gate is open and their own enable is not.

The clock power of one register is its idle internal power (the median over
the 1,000 registers whose D and QN never move and whose clock is not gated)
plus its share of the switching power of the leaf clock nets, which the
sign-off charges to the leaf buffers. A clock gate costs its own internal
power, taken as the median of the eight ICGx1 gates already in the tile, plus
the switching of its 2.19 fF clock pin at 1 GHz. Written by scripts/enable_activity.py, run release-1.1, link_tile_eco2:

====================================================  =====
Figure                                                uW
====================================================  =====
register clock power, idle internal (median)          1.209
register share of leaf clock-net switching            0.279
register clock power used below                       1.488
clock gate internal (median of the 8 in the netlist)  0.442
ICGx1_ASAP7_75t_R clock pin switching                 1.074
clock gate cost used below                            1.516
====================================================  =====

The saving of a group is registers x (running - duty) x 1.488 uW. Here duty
is the fraction of core-clock cycles in which the enable is asserted, and
running is the fraction of cycles in which the register's clock pin toggles
(1 unless an existing gate stops it). The toggle rate is counted in
transitions per core-clock cycle. The enable column names the nets of the
hold condition in the routed netlist, with ``!`` where the group is enabled
while the net is low and ``|`` between the nets of a two-net condition. The
fifteen groups with the largest saving, written by scripts/enable_activity.py, run release-1.1, link_tile_eco2:

====  ===============================  ===============================  ===============  ====  =========  ===========  =============  ==============  ===========
Rank  Registers of the group           Enable                           Unit             Zone  Registers  Duty         Toggles/cycle  Clock now (mW)  Saving (mW)
====  ===============================  ===============================  ===============  ====  =========  ===========  =============  ==============  ===========
1     u_replay_buffer.buffer_data[][]  !_21379_                         u_replay_buffer  core        138        0.112          0.225           0.205        0.182
2     u_replay_buffer.buffer_data[][]  !_21393_                         u_replay_buffer  core        138        0.112          0.225           0.205        0.182
3     u_replay_buffer.buffer_data[][]  !_21405_                         u_replay_buffer  core        138        0.112          0.225           0.205        0.182
4     u_replay_buffer.buffer_data[][]  !_21417_                         u_replay_buffer  core        138        0.112          0.225           0.205        0.182
5     u_rx_tlp_output.entry_data[][]   !net4856                         u_rx_tlp_output  core        134        0.088          0.177           0.199        0.182
6     u_rx_tlp_output.entry_data[][]   _16369_                          u_rx_tlp_output  core        130        0.088          0.177           0.193        0.176
7     u_rx_tlp_output.entry_data[][]   _16375_ | !_16376_               u_rx_tlp_output  core        131  0.088-0.177          0.354           0.195        0.160
8     u_rx_tlp_output.entry_data[][]   net3444                          u_rx_tlp_output  core         74        0.088          0.177           0.110        0.100
9     u_rx_tlp_output.entry_data[][]   net6421                          u_rx_tlp_output  core         68        0.088          0.177           0.101        0.092
10    u_rx_tlp_output.entry_data[][]   _16363_ | !net4883               u_rx_tlp_output  core         71  0.088-0.177          0.354           0.106        0.087
11    u_rx_tlp_output.entry_data[][]   !_16352_                         u_rx_tlp_output  core         59        0.088          0.177           0.088        0.080
12    u_rx_tlp_output.entry_data[][]   _16384_ | net6418                u_rx_tlp_output  core         61  0.088-0.177          0.353           0.091        0.075
13    u_tx_lcrc.stage_data[]           !u_tx_sequencer.line_valid (QN)        u_tx_lcrc  core        167        0.759          0.008           0.249        0.060
14    u_rx_tlp_output.entry_data[][]   !_16379_                         u_rx_tlp_output  core         44        0.088          0.177           0.065        0.060
15    u_rx_tlp_output.backup_data[]    _16288_                          u_rx_tlp_output  core        135        0.707          0.066           0.201        0.059
====  ===============================  ===============================  ===============  ====  =========  ===========  =============  ==============  ===========

Gating every group of at least N registers, with one gate a group, written by
scripts/enable_activity.py, run release-1.1, link_tile_eco2:

============  ======  =========  ===========  ================  ========  ============================  =============================
Groups gated  Groups  Registers  Saving (mW)  Gates' cost (mW)  Net (mW)  Net, larger single duty (mW)  Of it outside core units (mW)
============  ======  =========  ===========  ================  ========  ============================  =============================
at least 1    1,199   5,094            3.273             1.743     1.530                         1.739                          0.167
at least 4    115     3,948            2.555             0.140     2.415                         2.481                          0.033
at least 8    85      3,782            2.450             0.094     2.356                         2.415                          0.006
at least 16   68      3,599            2.305             0.068     2.237                         2.291                          0.001
============  ======  =========  ===========  ================  ========  ============================  =============================

The same gating of the groups of at least four registers by unit, written by
scripts/enable_activity.py, run release-1.1, link_tile_eco2:

=====================================  ================  ======  ===================  ==============  ====================================
Unit                                   Enable registers  Groups  Groups of 4 or more  Clock now (mW)  Net saving, groups of 4 or more (mW)
=====================================  ================  ======  ===================  ==============  ====================================
u_rx_tlp_output                        1,370             299                      17           2.039                                 1.168
u_replay_buffer                        1,652             251                      35           1.430                                 0.816
u_tx_lcrc                              327               21                        2           0.487                                 0.107
u_tile_registers                       177               114                       9           0.263                                 0.080
u_credit_counters                      91                40                        3           0.130                                 0.067
u_tx_tlp_input                         153               12                        2           0.228                                 0.054
u_tx_sequencer                         194               127                       5           0.289                                 0.043
u_dllp_transmitter                     44                22                        1           0.065                                 0.028
u_rx_lcrc                              69                17                        3           0.103                                 0.027
u_rx_front_end                         51                18                        1           0.076                                 0.023
u_rx_front_end.u_descrambler_lane1     29                3                         3           0.043                                 0.004
u_rx_front_end.u_descrambler_lane0     29                3                         3           0.043                                 0.004
u_rx_front_end.u_descrambler_lane2     29                4                         3           0.043                                 0.004
u_rx_front_end.u_descrambler_lane3     29                5                         3           0.043                                 0.003
u_tx_framer                            445               43                       13           0.662                                 0.001
u_rx_front_end.u_gearbox_lane0         25                20                        0           0.037                                 0.000
u_rx_front_end.u_gearbox_lane3         26                22                        0           0.039                                 0.000
u_rx_front_end.u_gearbox_lane1         26                22                        0           0.039                                 0.000
u_rx_front_end.u_gearbox_lane2         25                22                        0           0.037                                 0.000
u_ring_node                            5                 5                         0           0.007                                 0.000
u_link_control                         4                 3                         0           0.006                                 0.000
u_tx_gearbox_lane0                     6                 6                         0           0.009                                 0.000
u_tx_gearbox_lane1                     6                 6                         0           0.009                                 0.000
u_tx_gearbox_lane2                     6                 6                         0           0.009                                 0.000
u_tx_gearbox_lane3                     6                 6                         0           0.009                                 0.000
u_dllp_receiver                        3                 3                         0           0.004                                 0.000
u_ack_nak_scheduler                    2                 2                         0           0.003                                 0.000
u_tx_scrambler_lane2                   19                19                        0           0.028                                 0.000
u_rx_framer                            39                4                         2           0.058                                -0.000
u_rx_front_end.u_elastic_buffer_lane0  25                16                        1           0.037                                -0.001
u_rx_front_end.u_elastic_buffer_lane1  25                15                        1           0.037                                -0.001
u_rx_front_end.u_elastic_buffer_lane2  25                15                        1           0.037                                -0.001
u_rx_front_end.u_elastic_buffer_lane3  25                15                        1           0.037                                -0.001
u_tx_scrambler_lane1                   68                1                         1           0.101                                -0.002
u_tx_scrambler_lane0                   5                 1                         1           0.007                                -0.002
u_rx_front_end.u_deskew                34                11                        4           0.051                                -0.005
=====================================  ================  ======  ===================  ==============  ====================================

All 5,094 enable registers draw 6.55 mW of clock power now, but most enables
are asserted often or hold few registers. Groups of fewer than four registers
cost as much in gates as they save. The large savings are in the receive TLP
output's ``entry_data`` and ``backup_data`` registers, the replay buffer's
``buffer_data`` registers (four groups of 138) and the transmit LCRC's
``stage_data`` registers, all in the core clock. The transmit framer's 445
enable registers save almost nothing, because their enables are asserted in
nearly every cycle.

The lane zone holds few enable registers. In the lane clocks there are 266 in
117 groups: the descramblers (116), the receive gearboxes (102) and the
elastic buffers' write side (48). In lane units on the core clock there are
168 in 90 groups: the transmit scramblers (92), the elastic buffers' read side
(52) and the transmit gearboxes (24). Three ring-clock registers of the ring
node complete the count. These groups are small and their enables are
asserted in most cycles (0.95 for the descramblers' LFSRs, 0.98 for the write
pointers, 1.0 for the transmit scramblers), so gating the lane groups of at
least four registers saves 0.033 mW, and all of them 0.167 mW before the
gates' cost. Every group's row is in ``build/reports/power/enable_groups.csv``.

Levers
------

A tile's figure counts eight times at the subsystem. The tile must lose
3.27 mW to reach 38.0 mW. The subsystem must lose 21.4 mW to reach 330 mW,
which eight tiles at 38.0 mW (-26.2 mW) give by themselves.

=====================================================  ===========  ==============  ======================
Lever (run release-1.1 figures)                        Tile (mW)    Subsystem (mW)  Kind of figure
=====================================================  ===========  ==============  ======================
repair buffers (rebuffer, fanout, load_slew)           up to -1.25  up to -16.5     whole power of the cells
clock gates on enable groups of at least 4 registers   -2.42        -19.3           estimate, net of gates
clock gates on groups of at least 16 registers         -2.24        -17.9           estimate, net of gates
hold cells (hold*)                                     up to -0.79  up to -7.9      whole power of the cells
=====================================================  ===========  ==============  ======================

The subsystem column is eight times the tile's figure plus, for the buffers
and hold cells, the top's own (6.51 and 1.64 mW). Clock gates on the 115
groups of at least four registers are the largest lever that is known to be
available, and bring the tile to about 38.9 mW and the subsystem to about
332 mW. Neither target is met by clock gating alone. The tile needs a further
0.86 mW, which is 42% of its repair buffers and hold cells together (2.04 mW),
and the subsystem a further 2.1 mW, which is a third of the top's own repair
buffers. Buffers and hold cells cannot go entirely, because repair and hold
fixing put them there for slew, capacitance and hold, so their figures bound
what a lighter repair could give. Gating the groups below four registers as
well would lose 0.89 mW, because their gates cost more than they save.

Not measured
------------

- The joint duty of a two-net hold condition. The activity file gives each net
  alone, so such groups use the sum of the duties, which understates their
  saving. With the larger single duty instead, gating the groups of at least
  four registers nets 2.48 mW rather than 2.42 mW.
- The overlap of a new enable with an existing gate's enable. The 728 gated
  registers are taken to be enabled only while their gate is open.
- 258 registers with a feedback loop: 178 whose cone holds no net set that
  makes D equal Q, and 80 whose cone has more than 14 input nets. They are in
  no group.
- The buffers a clock gate needs to drive a large group, the clock tree that
  a rebuilt tile would have, and the power of the feedback muxes that gating
  removes. None is in the estimate.
- The subsystem's own enable registers (spine stations and band port
  registers). Only the tile was traced.
- Glitch power, which the activity run leaves out, and any workload other
  than the bench's. The run's files do not say which of the eight passes of
  the activity run, or which mix of them, the activity file holds. Every
  duty here is that file's.
- Timing and hold of a gated tile. No layout was built, so every saving is an
  estimate against the routed tile of run release-1.1.
