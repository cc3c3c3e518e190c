======================
Towhee-PTG integration
======================

The chip holds two instances of ``towhee_ptg``, each serving four of the eight
egress pipes. An instance takes the capture buses of its four pipes on its
south edge, under the partition of each pipe, and has its core clock, report
egress, AXI4-Lite slave and test ports on its north edge. The two instances
share no signal. Each has its own pipe clocks, core clock, resets, egress
stream, register port and scan chains. Behaviour at the ports is given in the
Towhee-PTG interface description and the Towhee-PTG specification, and the
figures below are taken from them.

Hand-off views
==============

The views are built from a clean checkout by ``make layout-pipe`` and
``make layout-top`` into ``build/``, and none of them is committed. The
partition ``ptg_pipe`` is hardened once and placed four times inside the top,
so the top's GDS already holds it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``build/towhee_ptg/final.gds``
     - The partition's ``build/ptg_pipe/final.gds`` is merged in. The
       ``fakeram_256x128`` and ``fakeregfile_128x64`` macros are abstracts
       without drawn layout in the PDK, so their cells are empty.
   * - DEF
     - ``build/towhee_ptg/final.def``
     - routed, with the partitions as placed instances
   * - netlist
     - ``build/towhee_ptg/final.v``, ``build/ptg_pipe/final.v``
     - Fillers are left out. Scan chains are stitched, so ``scan_out`` is
       driven here although the RTL ties it low.
   * - SPEF
     - ``build/towhee_ptg/final.spef``, ``build/ptg_pipe/final.spef``
     - One extraction per level with the PDK's RC rules. The timing of the
       slow, typical and fast corners is run on it.
   * - LEF
     - ``build/ptg_pipe/ptg_pipe.lef``
     - partition abstract, written with the slow timing view
   * - Liberty
     - ``build/ptg_pipe/ptg_pipe_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Partition timing views, one session per corner, from the routed
       partition and its SPEF. The macros have a typical view only, so
       figures that pass through them are estimates at the other corners.
   * - SDC
     - ``constraints/towhee_ptg_func.sdc``, ``constraints/towhee_ptg_shift.sdc``
     - One file per mode, committed, with ``ptg_pipe_func.sdc`` and
       ``ptg_pipe_shift.sdc`` for the partition. The ``*_flow.sdc`` files
       serve only the layout's repair of both modes.
   * - clock latencies
     - ``build/LEVEL/clock_latency.txt``
     - minimum, mean and maximum sink arrival per clock at the slow corner,
       without derates
   * - launch latency
     - ``build/ptg_pipe/ptg_pipe_CORNER.latency``
     - Early and late ``pclk`` arrival, with derates, at the partition
       register that its own constraints count the capture budget from,
       written with each timing view in the same session. The top's
       functional SDC adds it to the arrival at each partition's ``pclk``
       pin as the source latency of a virtual launch clock per pipe
       (``pclkN_launch``), because the capture flops are inside the views
       and the pipe's launch tree matches their tree.
   * - scan chains
     - ``build/LEVEL/scan_chains.txt``
     - the flops of each chain by clock domain

The Makefile does not yet build a LEF or Liberty view of ``towhee_ptg``
itself. Until it does, the chip must read the top's netlist and SPEF with the
partition's views, or run flat.

The SDC files take the mean clock arrival at the port registers from an SDC
procedure of the sign-off installation (``at_mean_arrival``), since the port
budgets count from it. A chip-level run without that procedure must set the
port delays against the same arrival, which the clock latency files give.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Insertion delay from the block pin
   * - ``pclk0`` to ``pclk3``
     - south edge, under each partition
     - 941 ps
     - 595 ps
   * - ``cclk``
     - middle of the north edge
     - 941 ps
     - 595 ps
   * - ``aclk``
     - none, ``cclk`` divided by two inside the block
     - 1,882 ps
     - 420 ps, counted from the ``cclk`` pin

The block's trees are built to these insertion delays, not only under them,
because the port budgets assume that the pipes' launch trees and the
neighbours' ``cclk`` trees are 595 ps long and the neighbours' ``aclk`` trees
420 ps long. A neighbour whose tree differs shifts the data window at the port
by the difference. Skew is held to 80 ps within a domain and 100 ps across
the hierarchy. The pipe clocks are asynchronous to each other and to ``cclk``.

``aclk`` has no port. The AXI master and any other ``aclk`` neighbour make
their own ``aclk`` by dividing ``cclk`` by two and align their dividers to
``aclk_phase``, which is registered on ``cclk`` and high in the ``cclk``
cycle that ends with a rising edge of ``aclk``. The block's divider runs on
through a reset of ``crst_n`` or ``s_axil_aresetn`` alone, and it is held,
with ``aclk`` stopped, only while both are low. After such a reset the
neighbours must realign to ``aclk_phase``. The two instances have dividers of
their own, and the phase of one says nothing about the other's.

Interface clock insertion
=========================

The port budgets assume that the neighbour's tree at each interface is as
long as the figure in the table of clocks above, and they count from the
register nearest the mean arrival of the interface's clock, which lies 4 to
23 ps after the mean of the port registers at SS. The port registers are the
registers that the input ports reach first and those that launch the outputs,
on the interface's own clock. Clock gates are left out, as in the mean
arrival of the constraints.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Port registers
   * - capture, pipe N
     - ``capN_valid``, ``capN_data[639:0]``
     - ``pclkN``
     - 641 in partition N
   * - report egress
     - ``egr_valid``, ``egr_sop``, ``egr_eop``, ``egr_data[255:0]``, ``egr_ready``, ``aclk_phase``
     - ``cclk``
     - 268
   * - AXI4-Lite
     - ``s_axil_*`` except ``s_axil_aresetn``
     - ``aclk``
     - 169

``make -f scripts/flat.mk interface-clocks`` measures them flat, on both
levels' netlists and SPEFs, one corner per session, into
``build/interface_clocks/``. The figures below come from the run 07 layouts
of the top and the partition. Insertion is the nominal arrival from the
block's clock pin (``aclk`` from the ``cclk`` pin), and the arrival midway
between the early and late derates differs from it by less than 1 ps. The
figures are given at SS. At TT and FF each figure is scaled by the ratio of
the interface's own mean insertion at that corner to that at SS, on the
assumption that the neighbours' trees are built from the same PDK cells and
scale alike. The gap is the figure less the mean.

Each side is given as the worst slack of the sign-off constraints and the
slack with the neighbour's tree at the figure. A tree of ours shorter than
the figure makes the outputs leave early, which costs the neighbour hold and
gives it setup, and data from a neighbour with the longer tree arrives late,
which costs our setup and gives hold. The neighbour's tree takes the same
derates as ours, late on the setup side and early on the hold side. The
signed-off AXI input slacks also include a reconvergence credit between the
reference register and the port registers (27.0 ps at SS, 17.9 ps at TT,
13.2 ps at FF) that a neighbour's tree does not get. The target fails when a
side misses at any corner, and it passes at all three.

.. list-table:: Capture, ``pclkN``
   :header-rows: 1

   * - Corner
     - Pipe
     - Mean insertion (ps)
     - Figure (ps)
     - Gap (ps)
     - Input setup, signed off / at figure (ps)
     - Input hold, signed off / at figure (ps)
   * - SS
     - 0
     - 539.7
     - 595.0
     - 55.3
     - +247.5 / +203.6
     - +58.2 / +121.0
   * - SS
     - 1
     - 539.7
     - 595.0
     - 55.3
     - +247.5 / +203.6
     - +58.1 / +121.0
   * - SS
     - 2
     - 539.7
     - 595.0
     - 55.3
     - +247.6 / +203.7
     - +58.1 / +120.9
   * - SS
     - 3
     - 539.9
     - 595.0
     - 55.1
     - +238.2 / +194.5
     - +61.9 / +124.5
   * - TT
     - 0
     - 377.6
     - 416.2
     - 38.7
     - +346.2 / +315.6
     - +44.3 / +86.1
   * - TT
     - 1
     - 377.6
     - 416.3
     - 38.7
     - +346.2 / +315.6
     - +44.4 / +86.1
   * - TT
     - 2
     - 377.6
     - 416.2
     - 38.7
     - +346.3 / +315.6
     - +44.2 / +85.9
   * - TT
     - 3
     - 377.7
     - 416.3
     - 38.5
     - +341.2 / +310.7
     - +44.4 / +86.0
   * - FF
     - 0
     - 285.5
     - 314.7
     - 29.2
     - +398.4 / +376.5
     - +32.8 / +63.1
   * - FF
     - 1
     - 285.6
     - 314.8
     - 29.2
     - +398.4 / +376.5
     - +32.8 / +63.1
   * - FF
     - 2
     - 285.5
     - 314.7
     - 29.2
     - +398.5 / +376.5
     - +32.7 / +63.0
   * - FF
     - 3
     - 285.6
     - 314.8
     - 29.1
     - +395.6 / +373.8
     - +32.8 / +63.1

.. list-table:: Report egress, ``cclk``
   :header-rows: 1

   * - Corner
     - Mean insertion (ps)
     - Figure (ps)
     - Gap (ps)
     - Input setup, signed off / at figure (ps)
     - Input hold, signed off / at figure (ps)
     - Output setup, signed off / at figure (ps)
     - Output hold, signed off / at figure (ps)
   * - SS
     - 552.7
     - 595.0
     - 42.3
     - +86.6 / +50.6
     - +51.5 / +107.3
     - +189.8 / +225.7
     - +134.0 / +78.3
   * - TT
     - 384.8
     - 414.3
     - 29.5
     - +204.6 / +180.3
     - +36.1 / +71.7
     - +281.0 / +305.2
     - +88.9 / +53.3
   * - FF
     - 291.2
     - 313.5
     - 22.3
     - +269.3 / +252.0
     - +28.1 / +53.4
     - +326.1 / +343.4
     - +62.0 / +36.6

.. list-table:: AXI4-Lite, ``aclk``
   :header-rows: 1

   * - Corner
     - Mean insertion (ps)
     - Figure (ps)
     - Gap (ps)
     - Input setup, signed off / at figure (ps)
     - Input hold, signed off / at figure (ps)
     - Output setup, signed off / at figure (ps)
     - Output hold, signed off / at figure (ps)
   * - SS
     - 361.1
     - 420.0
     - 58.9
     - +130.7 / +59.3
     - +57.3 / +87.2
     - +474.4 / +518.8
     - +132.7 / +75.8
   * - TT
     - 249.5
     - 290.3
     - 40.7
     - +349.3 / +301.5
     - +37.8 / +57.4
     - +625.4 / +655.2
     - +84.9 / +47.5
   * - FF
     - 187.0
     - 217.5
     - 30.5
     - +462.8 / +428.7
     - +27.1 / +40.7
     - +709.1 / +730.1
     - +58.0 / +31.2

Every interface closes with its neighbour at the figure, and the least
margin is 31.2 ps on AXI output hold at FF. The trees should not be trimmed
to the figures. The means lie 42 to 59 ps under them at SS, but the latest
sinks already lie within 17 to 28 ps of the 595 ps and 420 ps caps,
so the skew of the trees leaves no room to raise the mean to the figure
without going over the caps. The top's trim stage pads the ``cclk`` root and
the ``aclk`` gate until the latest sink is within 560 to 590 ps and 380 to
418 ps, nominal at SS, and both are inside (574.0 ps and 391.8 ps). Moving the
egress and AXI means onto their figures would take 42.3 ps more on the
``cclk`` root and 58.9 ps more on the ``aclk`` gate, which puts the latest
sinks near 616 ps and 451 ps. The gaps are therefore left in place and are
covered by the slack above.

Ports and budgets
=================

Port budgets count from the mean clock arrival at the block's port registers.
Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as
driving 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget
   * - ``capN_valid``, ``capN_data[639:0]``
     - south, under partition N, in bit order
     - ``pclkN``
     - valid 330 ps and held 25 ps after the clock
   * - ``egr_valid``, ``egr_sop``, ``egr_eop``, ``egr_data[255:0]``
     - north
     - ``cclk``
     - output 425 ps
   * - ``egr_ready``
     - north
     - ``cclk``
     - input 425 ps
   * - ``s_axil_*``
     - north, west part
     - ``aclk``
     - 940 ps in and out
   * - ``aclk_phase``
     - middle of the north edge
     - ``cclk``
     - output 470 ps
   * - ``prst_n0`` to ``prst_n3``, ``crst_n``, ``s_axil_aresetn``
     - south and north
     - asynchronous
     - none, each released through a synchronizer in every domain it enters
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - north, west part
     - ``tclk``
     - 1.5 ns of the 5 ns period, in and out
   * - ``test_mode``, ``scan_en``
     - north, west part
     - static
     - held by the chip in the functional mode and by the tester in shift

The top's capture pins repeat the x positions of the partition pins that they
feed, so each pipe's bus is routed straight up into its partition.
``crst_n``, ``cclk`` and ``aclk_phase`` stand at the middle of the north
edge, with the egress pins on either side of them.

Resets
======

Every reset is active low and asynchronous, and each domain's logic leaves
reset at the third edge of its clock after the release. The chip may assert
and release the six resets in any order, with the following rules:

* The clocks must run while a reset is held.
* A reset must stay low for at least 16 ``cclk`` cycles (8 ``aclk`` cycles)
  at the nominal clock rates.
* ``test_mode`` must be low in the functional mode, because it bypasses the
  reset synchronizers.
* The AXI master keeps its valids low while ``s_axil_aresetn`` is low, as AXI
  requires. A write or read whose valids are first high at ``aclk`` edge 2
  after the release completes at edge 3.

At power-up all six resets are held together. The registers are then
programmed (template, token rates and depths, filter settings and the start
values) before ``CTRL.enable`` is set. A pipe reset reloads that pipe's
settings by itself, and a core reset leaves the registers as they are. The
effect of each reset alone, in traffic, is given in the specification's
section Resets.

Scan
====

Each instance has 16 chains, ``scan_in[K]`` to ``scan_out[K]``. In the shift
mode ``test_mode`` and ``scan_en`` are both 1, and the tester drives one shift
clock ``tclk`` of 200 MHz on all five clock ports, ``pclk0`` to ``pclk3`` and
``cclk``. The ``aclk`` clock gate passes every edge while ``test_mode`` is 1.
The reset synchronizers are not scanned and are bypassed by the reset ports,
so the tester must hold the reset ports high.

Chain K starts with a share of the top's ``aclk`` flops, then a lockup latch
and a share of the top's ``cclk`` flops, then a lockup latch placed beside
the scan pin of partition K/4 and an AND gate that passes the chain only
while ``scan_en`` is high, so that the partition's scan input stays low in
the functional mode as in the RTL. It continues through that partition's chain
K mod 4, which passes ``cclk`` flops, a lockup latch, pclk flops and a last
lockup latch on the pclk tree, and ends at ``scan_out[K]``. Every change of
clock tree within a chain has a lockup latch (``DLLx1_ASAP7_75t_R``). The
output ``scan_out[K]`` is therefore launched by the falling edge of the
partition's clock through a latch that is open while that clock is low. In
the functional mode ``scan_out`` is cut from timing, since only the tester
reads it.

Power
=====

The supplies are ``VDD`` and ``VSS``. The top's power pins are the M9
straps, 1.6 um wide at a pitch of 43.2 um, over M8 straps at 10.8 um. Over
each partition the top has its own stack down to the partition's M5 pins: an
M8 strap pair every 6.0 um, an M7 pair over every M5 pin pair (5.4 um) and M6
straps every 10.8 um, with a pair across the middle of the pins. Each queue
macro has an M5 and an M7 pair over the middle of its M4 supply pins. Static
IR drop is limited to 2.5% per rail for the
block. Because the drops of the two levels add, the limit is shared as 1.0%
inside each partition and 1.5% at the top, which is 7.0 mV and 10.5 mV at
0.7 V.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power for IR analysis
     - Count per instance
     - Total per instance
   * - ``fakeram_256x128``
     - 2.5 mW
     - 8 (two per queue)
     - 20.0 mW
   * - ``fakeregfile_128x64``
     - 1.2 mW
     - 8 (two per partition)
     - 9.6 mW

The standard-cell power of the block is taken from the activity of the
testbench's sustained workload run and is not given yet.

Status
======

Both levels have been synthesized and placed (runs 01 to 03 in ``runs/``). The placed sizes are a
partition core of 131.166 um by 82.08 um and a top of 570.0 um by 226.5 um,
and the placed figures rest on estimated wires and typical-only macro models,
so they are estimates.

Both levels have since been routed to GDS (runs 04 and 05). The insertion
delays, skews, hold-buffer areas and extracted timing of the routed levels are
in those records, and the scan shift simulation passes every chain of both
levels. The partition fails sign-off only on the shift-mode output hold of
its ``rec_*`` outputs, and the top's sign-off verdict is not yet recorded.
The block is not signed off.
