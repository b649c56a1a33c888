Own checks
==========

The sign-off command judges each level of usb4_tl on its own. It does not
measure the hold-buffer budget, the threshold mix, the clock trees across the
hierarchy, the Gray pointer spread, the scan chains or the four-state reset
behaviour, and it does not time the levels flat. Short scripts in
``scripts/`` measure these against the specification's targets. Each prints
its figure as one line ``FIGURE name value`` and a verdict, and exits
non-zero on a miss. A script that cannot run (a missing file, a missing
report section, an unparsed netlist statement, a tool error) also exits
non-zero, so a check is never passed by default. The targets live in
``mk/checks.mk``, and the tool command lines in ``tools/checks.mk``.

Checks and targets
------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Target
     - Limit
     - Database
     - Make target
   * - ``vt_share``
     - SLVT share of the level's logic cells
     - 32%
     - routed DEF or any flat netlist
     - ``check-vt-<level>``
   * - ``hold_buffers``
     - area of hold buffers against the level's logic cell area
     - 8% partition, 9% top
     - routed DEF
     - ``check-hold-buffers-<level>``
   * - ``clock_tree.tcl``
     - register clock skew per domain, clk_core skew across the hierarchy,
       insertion delay from the top's ports, SRAM clock lead
     - 80 ps, 100 ps, 350 ps lane clocks, 600 ps clk_core, lead at least 45 ps at FF
     - routed netlists and extracted parasitics of both levels
     - ``check-clock-tree-<level>``
   * - ``gray_spread.tcl``
     - arrival spread of the bits of each Gray pointer at its first synchronizer stage
     - 300 ps
     - routed netlist and parasitics of tl_lane
     - ``check-gray-tl_lane``
   * - ``scan_chains`` and the shift testbench
     - chain length, containment, and a shift through every chain
     - 1,500 flops
     - stitched netlists
     - ``check-scan-<level>``
   * - ``reset_x`` and the reset testbench
     - no control output unknown after reset, in four states
     - none unknown
     - RTL and synthesized netlist
     - ``check-reset-x-<level>``
   * - ``flat_timing.tcl``
     - setup and hold across the hierarchy, both modes, SS, TT and FF, and the
       hold of the PHY receive inputs into the partitions
     - no negative slack
     - routed netlists and extracted parasitics of both levels
     - ``check-flat-timing``

``make checks`` runs every check on the routed databases, and
``make checks-fail`` runs every check on its bad input. The layout checks read
``build/<level>/final.def`` unless ``CHECK_FROM`` names another stage (for
example ``CHECK_FROM=placed``). The timing checks read the netlist and
parasitics that the sign-off run writes for each level, the netlist under
``layout/final.v`` and one SPEF a corner under ``parasitics/``.
``LAYOUT_NETLIST_<level>`` and ``PARASITICS_<level>`` point them at another
database.

Threshold mix
-------------

``vt_share`` counts the level's cells by threshold, from the cell name's
suffix (``_R``, ``_L``, ``_SL``). Taps, fill and decap cells carry no
function and are left out, and so are the SRAMs and the tl_lane copies at the
top, which have no threshold. It does not weigh cells by area or by leakage.

Hold buffers
------------

Hold repair names every buffer and delay cell that it inserts ``hold<N>``,
and no other step of the flow uses that prefix. This was seen on a scratch
database (the placed lane, a quick clock tree, then ``repair_timing -hold``):
all 1,419 inserted cells were named ``hold<N>``, 909 BUFx4 and 510 BUFx2.
``hold_buffers`` sums their area against the area of the level's logic cells
(taps, fill, SRAMs and partitions left out). It fails on a database that has
no clock tree buffer (``clkbuf_*``), because hold is repaired only after the
tree, so the placed database cannot be judged. Buffers inserted by hand with
another name, or hold fixed by sizing, are not counted.

Clock trees
-----------

``clock_tree.tcl`` reads the tl_lane netlist, links the top, reads each
partition copy's SPEF under its instance path and the top's own SPEF, then
the functional constraints, with every clock propagated. It takes the late
arrival of the rising edge at every register clock pin of each clock. Clock
gates and SRAMs are no registers of the tree. The skew is the spread of these
arrivals. For clk_core it is held to 100 ps over all levels and to 80 ps
within each level, and every other clock is held to 80 ps. The insertion delay
is the latest arrival, counted from the top's clock port. For each SRAM the
lead is the earliest arrival among the registers that drive its inputs, less
the latest arrival at its clock pins. The lead is printed at every corner
and judged at FF only. At partition level alone the same script gives the
partition's own share, with the insertion counted from the partition's pins.

The arrivals include the 5% late derate of the constraints. Shift mode is not
measured, since the specification sets no tree target for it.

Gray pointers
-------------

Every pointer bus lies inside tl_lane: the deskew FIFO's write and read
pointers (``u_deskew_fifo.u_sync_write_pointer``,
``u_deskew_fifo.u_sync_read_pointer``) and the transmit FIFO's
(``u_tx_fifo.u_sync_write_pointer``, ``u_tx_fifo.u_sync_read_pointer``). Their
first stage is the register ``meta`` of each tl_sync. ``gray_spread.tcl``
finds these registers by name, groups them by synchronizer and takes, at each
D pin, the earliest early arrival and the latest late arrival. The spread of a
bus is its latest late arrival less its earliest early arrival, which counts
the launching registers' clock skew and the derates. It fails when it finds
another number of buses than four, or a bus of one bit.

The top holds no pointer bus. All bits of a bus are launched by one clock
through one partition pin, so the top's part of the launch latency is common
to them, and the bus is measured at partition level.

Scan chains
-----------

``scan_chains`` follows every chain from ``scan_in[i]`` through the scan
flops' SI and QN pins, the lockup latches, and any buffers and inverters
that repair placed on the way, to a ``scan_out`` port. Where a chain enters
a partition copy at the top, it follows that partition's chain inside the
partition's netlist. A chain that forks, ends at a pin other than a scan
input, or ends on another port fails. Each chain must hold at most 1,500
flops and lie wholly within one partition copy or wholly among the top's own
flops.

The script then writes a shift testbench for the level. All clock pins of
tl_lane take the shift clock, and at the top scan_clk runs with test_mode and
scan_en high and the functional clocks held low. Every chain is shifted for
its length plus 256 cycles with random bits. Each bit must leave
``scan_out`` exactly as many cycles after it entered as the chain has flops,
inverted once for every QN and every inverter on the way (SDFH has no Q
output). The netlist is simulated in four states with the kit's cell models,
the flops starting unknown. The kit's models carry only the RVT cell names,
so the simulation copy of the netlist names every cell by its RVT variant,
which has the same function. The testbench checks shift only: capture and
the scan enable's timing are not simulated, and no pattern tests the
functional logic.

Reset
-----

``reset_x`` writes a testbench that runs every clock of the level at its own
period, asserts every reset from time zero, releases them all together at
100 ns, and holds every other input low. From the release to 600 ns it
samples the control outputs at every falling edge of clk_core, and fails if
any of them is unknown or floating. The simulation is four-state and runs on
the RTL and on the synthesized netlist. Data outputs may stay unknown, since
the datapath registers carry no reset.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
   * - tl_lane
     - core_rx_written, core_rx_valid, core_rx_first, core_rx_ctrl,
       core_tx_credit, lane_rx_ready, lane_tx_ready, lane_corrected,
       lane_uncorrectable, lane_overflow
   * - usb4_tl
     - ad_in_credit_0 to 3, ad_in_dst_ready_0 to 3, ad_out_valid_0 to 3,
       ad_out_src_ready_0 to 3, reg_ack

A reset of one domain alone and inputs other than zero during reset are not
run here; the testbenches cover them.

Flat timing
-----------

``flat_timing.tcl`` links the levels as the clock tree script does and runs
one session for each mode (func, shift) and corner (SS, TT, FF) with that
mode's constraints. It reports the worst and total negative slack of setup
and hold over every path, through the partitions, and the worst hold slack
of the paths from the PHY receive inputs (``phy_rx_data*``), which the two
levels time against different edges. Any negative slack fails. A partition
copy without parasitics, an instance that links to neither a library cell nor
a netlist, or another number of partition copies than eight fails before
timing, and so does a driven net without parasitics (tie cells aside, which
carry no timing). The clock tree and Gray pointer scripts read the levels in
the same way. Electrical limits, pulse width and the port budgets are left to
the sign-off command.

At the top the sessions read, after the mode's constraints, a file of the
partition copies' own exceptions (``constraints/usb4_tl.func.flat.sdc`` and
``constraints/usb4_tl.shift.flat.sdc``). It restates for each copy, under the
top's names for its clocks, the crossing bounds between clk_core and the copy's
receive and transmit clocks, the hold cuts between them, the 200 ps Gray pointer
bound and, in shift, the hold cut into the synchronizer first stages. The
reset bounds need no restating, since the top's own bound from the reset ports
reaches the partitions' reset synchronizers.

The timer lists a register under every clock whose network reaches it, case
analysis aside, so clk_core would also take the partitions' receive and
transmit registers, which it reaches through the lane muxes' scan inputs. The
clock tree script counts a register that another clock reaches under that
clock alone. A register that a functional mux really feeds from clk_core and
from a second clock would therefore be left out of clk_core's skew. The design
has no such register, but the script does not prove it.

Bad inputs
----------

Each check was seen to fail on a bad input kept in ``tests/cases/``, and
``make checks-fail`` passes only while every one of them fails with the
message shown. The timing cases are small netlists without wires, so they run
with ``UNANNOTATED_ALLOWED=1``, which no check on the design sets.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Message seen
   * - ``check-vt-fails``
     - the placed lane with every RVT cell renamed SLVT (``vt_all_slvt.sed``)
     - ``FAIL  SLVT share 99.71% of cells, over 32%``
   * - ``check-hold-buffers-fails``
     - a DEF with two hold buffers among few cells (``hold_buffers_over.def``)
     - ``FAIL  hold buffers 11.76% of cell area, over 8%``
   * - ``check-clock-tree-fails``
     - one flop behind seven buffers on clk_core (``clock_skew.v``)
     - ``FAIL  clk_core skew 157.0 ps, at most 80``
   * - ``check-gray-fails``
     - one bit of a 3-bit pointer behind nine delay cells (``gray_skewed.v``)
     - ``FAIL  u_fifo.u_sync_write_pointer: 3 bits, arrival 76.4 to 1020.0 ps, spread 943.6 ps``
   * - ``check-flat-timing-fails``
     - two copies of a partition whose capture clock is late for a PHY input
       (``flat_hold.v``), the same with one copy's parasitics missing, and the
       same with its nets unannotated
     - ``FAIL  phy receive input hold -54.7 ps over 2 inputs``,
       ``no parasitics for u_lane_1``, and
       ``11 loaded nets without parasitics``
   * - ``check-scan-fails``
     - a top chain that passes through its own flop and then a partition's
       chain (``scan_mixed.v``), and the placed lane with one scan flop's SE
       tied low (``scan_enable_cut.sed``)
     - ``FAIL  chain 0: 3 flops in case_top and u_lane_0``, and
       ``scan shift: 116 of 1539 bits wrong at scan_out``
   * - ``check-reset-x-fails``
     - a control output driven by a register without reset (``reset_x_case.v``)
     - ``530 unknown values on 2 control outputs after reset``

Figures measured
----------------

The flow reaches placement with scan stitched for tl_lane. The top is not yet
placed, and no level has a clock tree or routing, so the figures below come
from the databases named beside them. Figures from the scratch database rest
on a quick clock tree (stock settings, SS only) and hold repair at SS with
the flow's constraints, and on parasitics estimated from placement. They show
that the scripts run and what they report, and they are no measure of the
design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Database
   * - slvt_share_pct_tl_lane
     - 0.09
     - placed tl_lane (18,636 cells)
   * - slvt_share_pct_usb4_tl
     - 6.45
     - trial synthesis of the top with tl_lane as a black box (66,721 cells)
   * - hold_buffer_area_pct_tl_lane
     - 3.14
     - scratch
   * - clock_skew_ps_clk_core, rx_clk, tx_clk (tl_lane, SS)
     - 26.5, 30.2, 16.3
     - scratch
   * - clock_insertion_ps_clk_core, rx_clk, tx_clk (tl_lane, SS)
     - 229.9, 280.2, 271.0
     - scratch
   * - clock_skew_ps (tl_lane, FF)
     - 14.5, 23.5, 13.6
     - scratch
   * - gray_spread_ps_tl_lane (SS, TT, FF)
     - 55.0, 36.4, 28.0
     - scratch
   * - scan_chain_longest_tl_lane, scan_chain_flops_tl_lane
     - 1,174, 7,041 (6 chains)
     - placed tl_lane
   * - scan_shift_bits_checked (tl_lane)
     - 1,539, none wrong
     - placed tl_lane, and the scratch database with its tree and hold buffers
   * - reset_x_unknown (tl_lane RTL, netlist)
     - 0, 0
     - RTL, synthesized tl_lane
   * - reset_x_unknown (usb4_tl RTL, netlist)
     - 0, 0
     - RTL, trial synthesis of the top with the synthesized tl_lane
   * - flat_setup_wns_ps, flat_hold_wns_ps (tl_lane alone, func, SS)
     - -100.4, 10.1
     - scratch
   * - flat_phy_rx_hold_ps (tl_lane alone, func, SS, TT, FF)
     - 10.1, -12.9, -29.9
     - scratch, hold repaired at SS only

The flat scripts were also run on the whole hierarchy: the trial synthesis of
the top, linked with eight copies of the scratch lane, each with the lane's
estimated SPEF under its instance path, and a top SPEF without wires (so with
``UNANNOTATED_ALLOWED=1``). All eight copies linked and were annotated, and
every figure was printed in both modes, but the top has neither tree nor
wires, so its clk_core skew and slack (tens of nanoseconds) mean nothing. The
same run showed the SRAM lead at work (12 SRAMs found, lead 0 ps with the
untreed top clock, failed). Through the top's clock muxes the lane clocks of
lane 0 arrived at 328.3 ps (rx_clk_0) and 322.8 ps (tx_clk_0) at SS, against
the 350 ps target, with no wire at the top. A flat session of the whole
hierarchy took two and a half to four minutes on a loaded machine, most of it
in reading the constraints, whose port delays measure the mean clock arrival.

Not run yet
-----------

The hold buffers, clock trees, Gray spread and flat timing can be judged only
on routed databases with extracted parasitics, which the flow does not build
yet. The scan shift of the top waits for the top's stitched netlist, and
``check-reset-x-usb4_tl`` for the top's synthesized netlist in the flow. Each
such target fails today with the missing file named.
