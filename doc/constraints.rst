Timing constraints
==================

Each level of usb4_tl has three SDC files in constraints/. Sign-off reads one
per mode, and the place-and-route flow reads a third that carries both modes at
once. The top has two more, which the flat sessions of the own checks read
after the mode's file. Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
Every file sources /opt/signoff/sdc.tcl, so that port budgets count from the
mean clock arrival at the registers of the level (at_mean_arrival) once the
clock tree is built, and from the ideal edge before it.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - test_mode, scan_en
     - Clocks
   * - tl_lane.func.sdc, usb4_tl.func.sdc
     - sign-off, mode func
     - 0, 0
     - functional clocks
   * - tl_lane.shift.sdc, usb4_tl.shift.sdc
     - sign-off, mode shift
     - 1, 1
     - scan_clk
   * - tl_lane.flow.sdc, usb4_tl.flow.sdc
     - synthesis, placement, clock tree, routing, partition views
     - free
     - functional clocks and scan clocks
   * - usb4_tl.func.flat.sdc, usb4_tl.shift.flat.sdc
     - flat timing, clock tree and Gray pointer checks across the hierarchy
     - as the mode's file
     - none of their own. They restate each partition copy's exceptions
       under the top's names for its clocks (Own checks, section Flat
       timing)

The flow leaves test_mode and scan_en free so that registers behind clock gates
are timed, and repaired for hold, in both modes. Only the sign-off modes hold
them by case analysis.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Mode
     - Source
     - Period
     - Setup / hold uncertainty
   * - clk_core
     - both
     - func
     - port clk_core
     - 941.176
     - 30 / 8
   * - rx_clk, rx_clk_0 to rx_clk_7
     - partition, top
     - func
     - port rx_clk, rx_clk_n
     - 3300
     - 99 / 8
   * - tx_clk, tx_clk_0 to tx_clk_7
     - partition, top
     - func
     - port tx_clk, tx_clk_n
     - 3300
     - 99 / 8
   * - cfg_clk
     - top
     - func
     - port cfg_clk
     - 5000
     - 150 / 8
   * - scan_clk
     - top
     - shift
     - port scan_clk
     - 10000
     - 300 / 8
   * - scan_clk
     - partition
     - shift
     - ports clk_core, rx_clk and tx_clk
     - 10000
     - 300 / 8, and 28 between clock pins

Periods and uncertainties are the specification's. There are no generated
clocks.

In shift the top delivers scan_clk to the three clock pins of a partition
within 20 ps of each other. The clk_core pin is fed from the core tree, and
the rx_clk and tx_clk pins from the lane muxes, whose scan input is taken from
a branch that leaves the trunk at the input of the tap above the partition.
The top pads the clk_core pin to 6 ps at SS after the later of the two lane
pins and at most 16 ps after the earlier one, and flat timing across the
hierarchy in shift checks the result with the real arrivals. Inside the
partition the difference matters only on a path whose launching and
capturing registers hang on different pins. Such paths
are the scan hops where a chain passes from one tree to another, each through
a lockup latch, and the functional crossings, which shift times as paths of
the one scan clock. Their hold check gets the 8 ps of the specification plus
the 20 ps, 28 ps in all. A path between two registers on the same pin shares
that pin's arrival and gets 8 ps only. Setup at the 10 ns period does not
need the difference.

The shift file gives scan_clk a source latency of 0 ps early and 20 ps late,
so that each pin's arrival can lie anywhere in that window. Path pessimism
removal takes the window off a path whose launch and capture clock paths pass
the same pin, and a path between two pins keeps all of it. The flow file,
which has a scan clock of its own on each pin, puts 28 ps of hold uncertainty
between each pair of scan clocks and leaves 8 ps within each. The pair's
setup uncertainty is given again, because the pair's values replace those of
the clocks.

On-chip variation is a derate of 5% early and late on the delays of every cell
and net. The SRAMs (fakeram_256x128, fakeram_32x46 and fakeregfile_32x46) have
a typical view only, so their cell delays are derated by 10% early and late and
their timing checks by 10% late. Every input, clock ports included, is driven by
BUFx4_ASAP7_75t_R, and every output carries 5 fF.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis at the partition
     - Case analysis at the top
   * - func
     - scan_en 0, scan_in 0
     - test_mode 0, scan_en 0, scan_clk 0, scan_in 0
   * - shift
     - scan_en 1
     - test_mode 1, scan_en 1, clk_core 0, cfg_clk 0, rx_clk_n 0, tx_clk_n 0

The tester holds scan_clk and scan_in low outside shift, and the functional
clocks low in shift. The top's muxes (u_clock_mux_core, u_clock_mux_cfg and one
per lane clock) then pass exactly one clock each. The resets are left free in
both modes.

Port budgets
------------

The top's functional budgets are the specification's. All other budgets are
derived below. At the top the lane clocks reach no register of the top itself,
so phy_rx_data_n and phy_tx_data_n count from the clock port's edge there.

The partition's PHY receive inputs count from the rx_clk pin's edge, not from
the mean arrival, so that the hold padding for the partition's own rx tree
sits inside the partition and its timing views. The top's lane mux and port
buffer sit side by side in the south strip, and the budget carries their
difference. All other partition budgets count from the mean arrival.

The derivations use these figures of the top, which flat timing across the
hierarchy checks.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
     - Value (ps)
   * - A
     - offset between the top's port registers and a partition's mean register
       arrival, half the 100 ps skew target across the hierarchy
     - 50
   * - D_min
     - fastest clock-to-output, buffer or wire on the top side of a pin
     - 10
   * - t_h
     - hold time of the top's capturing register
     - 10
   * - D_rx
     - phy_rx_data_n port to partition pin (one port buffer)
     - 10 to 40
   * - C_rx
     - rx_clk_n port to partition rx_clk pin (lane mux and one buffer)
     - 20 to 60
   * - L_lane
     - lane clock insertion from the top's port to the partition's registers
     - 350 at most
   * - L_rx
     - partition rx tree, rx_clk pin to registers
     - 50 to 250
   * - D_tx
     - partition phy_tx_data pin to the top's port
     - 50 at most
   * - D_bus
     - scan wiring along the bus strip between the test ports and a partition
     - 10 to 1000

Core-side paths between the top and a partition are split 60 to 40. The top
keeps 565 ps (0.6 x 941.176 = 564.7, rounded up) for clock-to-output and the
bus strip, which on the east lanes includes about 200 um to the repeater stage.
The partition keeps 376 ps for its pin buffer, the route to the port
register at the north edge and setup, or the reverse for outputs. Every
core-side port is registered inside the partition.

In shift the tester changes the top's inputs 2 to 4 ns after the scan_clk edge
and strobes its outputs 2 ns before the next edge.

.. list-table:: Top budgets (ps)
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input min / max
     - Output min / max
   * - phy_rx_data_n, phy_tx_data_n
     - func
     - rx_clk_n, tx_clk_n
     - 0 / 1300
     - 0 / 1300
   * - ad_in_*, ad_out_*
     - func
     - clk_core
     - 0 / 470
     - 0 / 470
   * - reg_*
     - func
     - cfg_clk
     - 0 / 2200
     - 0 / 2200
   * - scan_out
     - func
     - clk_core
     -
     - 0 / 470
   * - every data input and output
     - shift
     - scan_clk
     - 2000 / 4000
     - 0 / 2000

Each maximum leaves the rest of the period, less the setup uncertainty, to
the block, from the reference edge to the capturing register or from the
launching register to the port. The adapter budgets are half the clk_core
period, rounded down (941.176 / 2 = 470.6).

.. list-table:: What the top budgets leave inside the block (ps)
   :header-rows: 1

   * - Ports
     - Mode
     - Period
     - Outside, max
     - Setup uncertainty
     - Left inside
   * - phy_rx_data_n, phy_tx_data_n
     - func
     - 3300
     - 1300
     - 99
     - 1901
   * - ad_*
     - func
     - 941.176
     - 470
     - 30
     - 441
   * - reg_*
     - func
     - 5000
     - 2200
     - 150
     - 2650
   * - inputs
     - shift
     - 10000
     - 4000
     - 300
     - 5700
   * - outputs
     - shift
     - 10000
     - 2000
     - 300
     - 7700

Every minimum at the top is 0, the shift inputs' 2000 aside. The outside is
taken to launch no earlier than the reference edge and to need no hold
past it, so the block carries the whole hold margin of its port paths. A
chip that clocks the register on the other side of a port earlier or later
than the reference spends the block's hold or setup slack (Integration of
usb4_tl, section Clocks).

.. list-table:: Partition budgets (ps)
   :header-rows: 1

   * - Ports
     - Mode
     - Reference
     - Min
     - Max
   * - phy_rx_data (in)
     - func
     - rx_clk pin
     - 0 + D_rx,min - C_rx,max = -50
     - 1300 + D_rx,max - C_rx,min = 1320
   * - phy_rx_data (in)
     - shift
     - rx_clk pin
     - 2000 + D_rx,min + L_rx,min - A = 2000
     - 4000 + D_rx,max + L_rx,max + A = 4350 (rounded up)
   * - phy_tx_data (out)
     - func
     - tx_clk mean
     - 0
     - 1300 + L_lane + D_tx = 1700
   * - phy_tx_data (out)
     - shift
     - scan_clk mean
     - -(A - D_min) = -40
     - 2000 + D_tx + A = 2100
   * - core_rx_read, core_tx_valid, core_tx_first, core_tx_ctrl, core_tx_data,
       lane_fec_enable (in)
     - both
     - clk_core or scan_clk mean
     - -A + 2 D_min = -30
     - 565
   * - core_rx_*, core_tx_credit, lane_* (out)
     - both
     - clk_core or scan_clk mean
     - -(A + t_h - D_min) = -50
     - 565
   * - scan_out (out)
     - func
     - clk_core mean
     - -50
     - 565
   * - scan_in (in)
     - shift
     - scan_clk mean
     - 2000 + D_bus,min - A = 1950 (rounded down)
     - 4000 + D_bus,max + A = 5050
   * - scan_out (out)
     - shift
     - scan_clk mean
     - -(A - D_bus,min) = -40
     - 2000 + D_bus,max + A = 3050

The output minimum of phy_tx_data in func is kept at 0, although the lane
clock insertion would allow a negative figure. Every scan chain starts and
ends on a clk_core register at both levels, so scan_in and scan_out are timed
against clk_core or scan_clk alone.

At the top every scan_out bit leaves through an AND gate with scan_en
(g_scan_gate[n].u_gate in the RTL), behind the partition's chain end or the
end of the top's own chain. In func the case analysis on scan_en holds the
port at 0, so sign-off times no path to it there and it needs no exception.
Its func budget stays in the file, so that the port has a budget in each
mode. The partition's scan_out has no gate and keeps its func budget, which
it meets like any other core output.

Crossings
---------

All functional clocks are asynchronous to each other. Every path between two
of them is bounded by set_max_delay -ignore_clock_latency of 900 ps, less than
one clk_core period, and its hold check is removed by set_false_path -hold.
No crossing is cut by a full false path or by clock groups. The bound has the
form given in "A Method to Accelerate SoC Implementation Cycle by Automatically
Generating CDC constraints" (section "SDC for CDC constraints: Maximum delay"),
where the false paths of its section "SDC for CDC constraints: False Paths" are
replaced by the bound.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - What crosses
   * - partition
     - rx_clk
     - clk_core
     - deskew write pointer, lane state of the reset handshake, status toggles,
       deskew entries
   * - partition
     - clk_core
     - rx_clk
     - deskew read pointer, core state, fec enable
   * - partition
     - clk_core
     - tx_clk
     - transmit write pointer, core state, transmit entries
   * - partition
     - tx_clk
     - clk_core
     - transmit read pointer, lane state
   * - top
     - cfg_clk
     - clk_core
     - register request and its payload
   * - top
     - clk_core
     - cfg_clk
     - acknowledge and read data

FIFO entries and the register payload have no synchronizer. They are read only
after the pointer or request that qualifies them has passed its own
synchronizer, at least two destination cycles after the data settled, so the
900 ps bound is all they need.

The Gray pointers (u_deskew_fifo.write_gray and read_gray, u_tx_fifo.write_gray
and read_gray) must stay Gray-coded on arrival at the first synchronizer stage.
Mark Litterick's CDC presentation (Verilab, 2016), section "Physical
Requirements", under "Asynchronous FIFO Synchronizer" and "Failure: Path
Variance", asks for relative timing of all bits rather than an absolute bound.
The spread limit is 300 ps. The bits of each pointer are bounded together at
200 ps from their launching register, and their launch clocks lie within the
80 ps skew target of their domain, so the spread is at most
200 - 15 + 80 = 265 ps with a 15 ps fastest clock-to-output.
The spread itself is measured after routing.

The resets are asynchronous inputs. Each reaches only reset synchronizers
(u_reset_sync_*), at its own level or inside the partitions, so it takes the
same 900 ps bound and no removal check, in both modes. Each reset also carries
a zero input delay in its own domain, so that the partitions' reset pins at the
top have a clock. The bound decides the timing.

Exceptions
----------

Every exception has its reason written above it in the SDC. The table lists
them once.

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
   * - set_case_analysis on test_mode, scan_en, scan_in, scan_clk and the idle
       functional clocks
     - func, shift
     - selects the mode, as in the table of modes
   * - set_max_delay 900 -ignore_clock_latency and set_false_path -hold between
       each pair of asynchronous clocks
     - func, flow
     - bounds every crossing, which has no meaningful hold check
   * - set_max_delay 900 -ignore_clock_latency and set_false_path -hold from
       core_rst_n, rx_rst_n, tx_rst_n, cfg_rst_n and to the partitions' reset
       pins
     - all
     - asynchronous resets into reset synchronizers. A missed removal only
       delays the release by a cycle, which the second stage absorbs
   * - set_max_delay 200 -ignore_clock_latency to the first stages of
       u_sync_*_pointer
     - partition func, flow
     - keeps the Gray pointer spread within 300 ps
   * - set_false_path -hold to the first stage (meta) of every u_sync_*
     - shift, flow
     - see below
   * - set_false_path -hold from the functional clocks to the scan inputs (SI)
     - partition flow
     - a scan flop takes its scan input only while scan_en is high, which is
       shift. The scan clocks repair every chain hop to the 8 ps that sign-off
       also applies to the hop in func, where both ends sit on the same pin, so
       the functional clocks' repair margin would only pad every hop
   * - set_clock_groups -physically_exclusive or -logically_exclusive between
       the scan clocks and the functional clocks
     - flow
     - the scan clocks share the partition's clock pins with the functional
       clocks, and meet them at the top only in the clock muxes
   * - set_sense -stop_propagation of clk_core at u_lane_n/rx_clk and tx_clk
     - top flow
     - the lane muxes take the core tree as their scan input only to carry
       scan_clk. clk_core never clocks a lane tree

In shift every domain runs on scan_clk, so a path into a synchronizer first
stage becomes a hold path within one clock. Its hold check is removed in shift
and in the flow. The synchronizers are not on the chains, so no shifted data is
captured there, and whatever a first stage captures in shift reaches only
registers that take their scan input while scan_en is high. Hold padding on
one Gray bit would widen the pointer's spread in func.

Sign-off does not prove this false path. The scan check of Own checks
(section Scan chains) backs it with a testbench: the shift through every
chain is simulated again with the output of every synchronizer first stage
(every instance that the pattern ``*u_sync_*.meta*`` names) forced unknown
from the first cycle to the last, and every bit must still leave its chain as
sent. The lane runs alone, and the top runs flat with its eight partition
copies, 26 first stages in each lane and 2 in the top. A first stage on a
chain fails this simulation, although the plain shift passes it.

Flow SDC
--------

The flow files hold both modes. The partition's flow file creates one scan
clock per clock pin (scan_clk on clk_core, scan_clk_rx and scan_clk_tx), all of
one period and edge, so that the timing views written from it relate every arc
to its own pin. A single scan clock on three pins relates the PHY inputs and
resets to clk_core and tx_clk as well. Each port carries its functional budget
and, added to it, its shift budget. The shift hold budgets (the -min delays)
are 20 ps tighter than the sign-off file's. Sign-off counts them from the mean
arrival over all three trees, and the register that stands for that mean can
hang on another clock pin than the port's own register, which brings the pins'
20 ps into the port's hold check. The views are written with TIMING_VIEWS set
in the environment, which leaves out the tester's setup uncertainty. The view
scripts (flow/views.tcl, and flow/handoff_views.tcl for the hand-off views of
both levels) also drop every set_driving_cell line from the file that they
read, because a driving cell on the clock ports would count into every arc of
the views.

Left in, the scan clocks' 300 ps setup uncertainty would ask the views'
pins for a period that holds it (1,069 ps on clk_core). The top's shift
constraints apply the 300 ps to the whole path.
In the flow files scan_en takes the scan_in budget of its level, while
sign-off holds scan_en constant in both modes.

The top's flow file limits every slew to 250 ps. The partition's slow view
allows 271.2 ps at its lowest input limit (phy_rx_data[9], in the views of
run 029's build), so the limit leaves 21 ps for the layout's extraction
reading a wire faster than sign-off's. Run 027 found the east lanes' long
buses up to 50% slower at sign-off than in the layout, before the repeater
band of run 028. In run 029 no pin broke a slew limit, and the worst slew
was 160.3 ps at SS.

At the top, scan_out has its shift budget alone in the flow file, as scan_in
and scan_en have. The flow leaves scan_en free, but the clock groups leave
the path from clk_core to the scan clock's output delay untimed, and in func
the gate holds the port at 0.

Synthesis keeps the synchronizer wrappers whole, so their flops are named
behind the wrapper (u_deskew_fifo.u_sync_write_pointer/meta[0]) there, and by
their flat names (u_deskew_fifo.u_sync_write_pointer.meta[0]) in the netlist
that placement and sign-off read. The flow files look the pins up in both
forms. The sign-off files use the flat names only, as the netlist after
synthesis has them. "Why inspect hierarchy before applying SDC?" (section
"Technical Explanation") gives the hazard: a pattern that matches nothing
drops its constraint without an error. Sign-off's early run fails such a
pattern.

Verification
------------

signoff run --early checks at every landing that each mode's SDC is read whole,
keeps the specification's periods, uncertainties, derates, drivers, loads and
port budgets, leaves nothing unconstrained, bounds every crossing and
asynchronous input, and gives every exception a reason and a matching path.
The figures of the top that the partition budgets assume (A, C_rx, D_rx, L_rx,
D_bus) are checked by flat timing across the hierarchy in both modes at the
slow and fast corners. The Xilinx paper on SDC quality checks with Conformal
Constraint Designer (section V, "Hierarchical SDC Consistency Check") gives the
reason: block budgets written against block ports must be checked again where
the blocks meet.
