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
     - area of hold buffers against the level's logic cell area, and where
       the buffers stand
     - 8% partition, 9% top
     - routed DEF
     - ``check-hold-buffers-<level>``
   * - ``clock_tree.tcl``
     - register clock skew per domain, clk_core skew across the hierarchy,
       insertion delay from the top's ports, SRAM clock lead, and in shift
       scan_clk skew within each level and across the hierarchy
     - 80 ps, 100 ps, 350 ps lane clocks, 600 ps clk_core, lead at least 45 ps at FF
     - routed netlists and extracted parasitics of both levels
     - ``check-clock-tree-<level>``
   * - ``gray_spread.tcl`` and ``gray_table``
     - arrival spread of the bits of each Gray pointer at its first synchronizer
       stage, in every partition copy, at SS, TT and FF
     - 300 ps
     - routed netlists and extracted parasitics of both levels
     - ``check-gray-<level>``
   * - ``scan_chains`` and the shift testbenches
     - chain length, containment, the scan_en gate at each of the top's scan
       outputs, and a shift through every chain, once as built and once with
       every synchronizer first stage unknown
     - 1,500 flops, no bit wrong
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
and no other step of the flow uses that prefix (run record Verification
history). ``hold_buffers`` sums their area against the area of the level's logic cells
(taps, fill, SRAMs and partitions left out). It fails on a database that has
no clock tree buffer (``clkbuf_*``), because hold is repaired only after the
tree, so the placed database cannot be judged. Buffers inserted by hand with
another name, or hold fixed by sizing, are not counted. Cell area does not
depend on the corner, so the one share stands for SS, TT and FF alike, and
the check cannot tell at which corner a buffer was needed.

Beside the share, the script prints where the buffers stand. It reads the
nets of the DEF and the pin directions of the kit's LEF files, the SRAMs' and
the partition's, and follows each hold buffer back to the cell or port that
drives it and forward to the pins that it feeds, through any other buffers
and inverters. The buffer goes to the first class below that its ends match.
The pass or fail rests on the share alone.

.. list-table::
   :header-rows: 1

   * - Class
     - Ends of the buffer
   * - SRAM pins
     - a pin of an SRAM at either end
   * - partition pins
     - a pin of a tl_lane copy at either end (top only)
   * - ports of the level
     - a port of the level at either end; for tl_lane these are the
       partition's own pins
   * - Gray pointer buses
     - the D pin of a pointer synchronizer's first stage
   * - clock-domain crossings
     - the D pin of another synchronizer's first stage, or launching and
       capturing registers of different clocks, counted through the logic
       on either side
   * - scan chain inputs
     - scan inputs (SI, SE) only
   * - elsewhere
     - any other path, listed by the module of the first pin fed

A register's clock is the set of clock ports that reach its clock pin
through the tree, the clock gates and the clock muxes, so scan_clk belongs to
every register's set and is left out of the names printed. The SRAM views
mark their clock pins (``clk``, ``rclk``, ``wclk``) as signals, and these are
taken by name. The synchronizer first stages are the ``meta`` registers of the
instances that synthesis lists in ``synchronizers.txt``. The check stops on a
net that names an instance, port or pin that the DEF or LEF lacks, on a net
with two drivers and on a hold buffer that is not wired as a buffer. A
buffer that serves two classes is counted once, in the first, and one that
feeds both a scan input and functional logic is not counted as a scan
buffer.

Clock trees
-----------

``clock_tree.tcl`` reads the tl_lane netlist, links the top, reads each
partition copy's SPEF under its instance path and the top's own SPEF, then
one mode's constraints, with every clock propagated. It runs once for each
mode (func, shift) and corner (SS, TT, FF). Clock gates and SRAMs are no
registers of the tree. At every register clock pin the script reads the
timer's arrival report and takes, for each clock that has an arrival there
under the mode's case analysis, the late arrival of the rising edge. The pin
is counted under every such clock. The timer's own list of a clock's
registers ignores case analysis, and the pin's arrival property is the
latest over all clocks, so neither is used for counting. In func clk_core
reaches the partitions' receive and transmit registers only through the lane
muxes' scan inputs, which test_mode closes, so these registers count under
their lane clocks alone. A register that a free functional mux feeds from
two clocks counts under both. The log gives, for each clock, the number of
pins that the timer lists under it without its arrival and the number that
another clock also reaches. A listed pin without any clock arrival, or an
arrival line that cannot be parsed, stops the check.

The skew is the spread of the arrivals of one clock. For clk_core it is held
to 100 ps over all levels and to 80 ps within each level (the top's own
registers, and each partition copy), and every other clock is held to 80 ps.
The insertion delay is the latest arrival, counted from the top's clock port.
For each SRAM the lead is the earliest arrival among the registers that drive
its inputs, less the latest arrival at its clock pins, both in the SRAM's
clock. The lead is printed at every corner and judged at FF only. At
partition level alone the same script gives the partition's own share, with
the insertion counted from the partition's pins. The arrivals include the 5%
late derate of the constraints.

In shift scan_clk clocks every register. The specification gives scan_clk no
skew target of its own, so the check holds it to the same limits as
clk_core, 80 ps within each level and 100 ps over both levels together. Its
insertion delay is printed without a limit. The SRAM lead is printed as
``sram_clock_lead_ps_shift`` and judged at FF as in func.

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
the launching registers' clock skew and the derates. It counts the buses of
the level's own cells and of each partition copy, and fails when one of them
holds another number than expected (four in tl_lane, none among the top's
own cells) or when a bus has one bit.

At the top the levels are read flat, as for the clock trees, so each of the
32 buses of the eight copies is timed behind the top's clock tree and with
the slews that the top gives the copy's clock pins. The count line of the
top's own cells states that it holds no pointer bus.

One session runs at each corner, and ``gray_table`` then reads the three
session logs and prints the spread of every bus at SS, TT and FF. It fails on
a corner without a log, a log without its verdict line, a count, bus or
verdict line that it cannot parse, a corner that names other buses than the
first, and any spread over 300 ps. The make target deletes the old logs
before the sessions, so a corner that did not run is never read from an
earlier run.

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

At the top every chain must reach its ``scan_out`` port through exactly one
AND2 gate whose other input is scan_en, past the buffers of the scan_en tree
(``--gated``, which ``check-scan-usb4_tl`` passes). This gate holds the port
at 0 in func, which is why the top's func constraints need no exception on
scan_out. The partition has no such gate, and a gate inside a chain fails.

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

The script writes a second testbench (``scan_shift_unknown_tb``) that runs
the same shift with the output net of every synchronizer first stage forced
unknown from time zero to the end. These are the instances that the shift
constraints' hold cut names (``*u_sync_*.meta*``), in the level and in every
partition copy below it, so the top runs with all 210 of them (26 in each
lane and 2 of its own). The run fails if any bit leaves a chain wrong, and
also if a forced net reads known in the last cycle, which would mean that the
force did not take. It also fails when the netlist holds no first stage at
all. Reset synchronizers are not forced, since the resets are held inactive
in shift and their first stages carry no hold cut.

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
run here. They are left to the testbenches (Verification of usb4_tl and
Verification of the lane partition).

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

Bad inputs
----------

Each check was seen to fail on a bad input kept in ``tests/cases/``, and
``make checks-fail`` passes only while every one of them fails with the
message shown. The figures in a message are those of the case when it was
added, and those read from the placed lane move with the build. The timing cases are small netlists without wires, so they run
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
     - a DEF with two hold buffers among few cells (``hold_buffers_over.def``),
       and the same DEF with one hold buffer's output net removed
       (``hold_buffers_open.sed``)
     - ``FAIL  hold buffers 11.76% of cell area, over 8%``, and
       ``hold2 is not connected as a buffer``
   * - ``check-clock-tree-fails``
     - one flop behind seven buffers on clk_core (``clock_skew.v``)
     - ``FAIL  clk_core skew 157.0 ps, at most 80``
   * - ``check-clock-shared-fails``
     - a flop behind a free mux of rx_clk and clk_core delayed by seven
       buffers, and a flop behind a mux that case analysis holds on rx_clk,
       with clk_core behind fourteen buffers on its other input
       (``clock_shared.v``)
     - ``FAIL  clk_core skew 188.0 ps, at most 80``, with
       ``clk_core: 2 register clock pins in 1 levels`` and ``clk_core: 1
       register clock pins listed under it without its arrival, not counted``
   * - ``check-clock-scan-fails``
     - in shift, two partition copies behind seven buffers of the top's
       scan_clk trunk, each with one register five buffers further in,
       beside one register of the top at the port (``scan_clock_levels.v``)
     - ``FAIL  scan_clk skew within u_lane_0 118.3 ps, at most 80`` and
       ``FAIL  scan_clk skew 280.8 ps, at most 100``
   * - ``check-gray-fails``
     - one bit of a 3-bit pointer behind nine delay cells (``gray_skewed.v``);
       session logs (``gray_reports/``) read for SS and FF where only SS and
       TT exist, and read for SS and TT where the TT log has a bus line cut
       short
     - ``FAIL  u_fifo.u_sync_write_pointer: 3 bits, arrival 76.4 to 1020.0 ps, spread 943.6 ps``,
       ``no report for FF``, and ``unparsed line 3``
   * - ``check-flat-timing-fails``
     - two copies of a partition whose capture clock is late for a PHY input
       (``flat_hold.v``), the same with one copy's parasitics missing, and the
       same with its nets unannotated
     - ``FAIL  phy receive input hold -54.7 ps over 2 inputs``,
       ``no parasitics for u_lane_1``, and
       ``11 loaded nets without parasitics``
   * - ``check-scan-fails``
     - a top chain that passes through its own flop and then a partition's
       chain (``scan_mixed.v``), a top chain that reaches its port without
       the scan_en gate (``scan_ungated.v``), the placed lane with one scan
       flop's SE tied low (``scan_enable_cut.sed``), and the placed lane with
       a synchronizer first stage made a scan flop and put into a chain
       (``scan_sync_on_chain.py``), which the plain shift passes
     - ``FAIL  chain 0: 3 flops in case_top and u_lane_0``,
       ``FAIL  chain 2: 1 flops in case_top ... 0 scan_en gates``,
       ``scan shift: 116 of 1539 bits wrong at scan_out``, and, with first
       stages unknown, ``scan shift: 256 of 1543 bits wrong at scan_out``
   * - ``check-reset-x-fails``
     - a control output driven by a register without reset (``reset_x_case.v``)
     - ``530 unknown values on 2 control outputs after reset``
   * - ``check-egress-fails``
     - four copies of the egress, each changed by a sed script
       (``egress_forward_removed.sed``, ``egress_granted_by_charge.sed``,
       ``egress_sync_hop_bit.sed``, ``egress_packet_before_sync.sed``), run
       in the
       egress credit testbench, and a copy of the allocator's credit check
       without the sign of avail (``avail_sign_dropped.sed``), run in its
       own testbench (Verification of usb4_tl, section Egress credit
       testbench)
     - the testbench's ``settled check`` or ``sync check`` errors, each copy
       with the check that the target names, and ``covers check`` errors

Figures measured
----------------

The figures below come from run 032, whose layouts of both levels were
built at 8e638b0. The closing run's figures of every check are in
Integration of usb4_tl, section Sign-off state (run 049). Each check read that build's routed
databases and the netlists and parasitics of its sign-off runs. Every check
passed except the flat timing check, which failed in shift at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - tl_lane, run 032
     - usb4_tl, run 032
   * - slvt_share_pct
     - 2.79 (19,707 cells)
     - 15.41 (82,842 cells)
   * - hold_buffer_area_pct
     - 1.06
     - 7.57
   * - clock_skew_ps_clk_core (SS), across the levels and within the top
     - 18.7
     - 59.4, 53.5 (18.7 within each copy)
   * - clock_insertion_ps (SS), clk_core and lane clocks
     - 180.2, 185.0 at most
     - 504.5, 212.6 at most, from the top's ports
   * - sram_clock_lead_ps (SS, TT, FF)
     - none
     - 102.5, 69.2, 49.3
   * - gray_spread_ps (SS, TT, FF)
     - 57.4, 38.0, 28.2
     - 85.6, 59.6, 46.9 over the copies' 32 buses, read flat; none in the
       top's own cells
   * - scan_chain_longest
     - 1,176 (6 chains, 7,050 flops)
     - 1,332 (12 chains of the top beside the partitions' 48, 72,371 flops
       in all, one scan_en gate on each chain)
   * - scan_shift_bits_checked
     - 1,542, none wrong
     - 22,909 through 60 chains, none wrong
   * - scan_shift_bits_checked, first stages unknown
     - 1,542 with 26 first stages unknown, none wrong
     - 22,909 with 210 first stages unknown, none wrong
   * - reset_x_unknown (RTL, netlist)
     - 0, 0
     - 0, 0
   * - flat_setup_wns_ps, func (SS, TT, FF)
     - (the partition's own run)
     - +8.8, +121.4, +143.8
   * - flat_hold_wns_ps, func (SS, TT, FF)
     - (the partition's own run)
     - +18.3, +10.7, +3.3
   * - flat_setup_wns_ps, shift (SS, TT, FF)
     - (the partition's own run)
     - +84.9, +291.0, +405.3
   * - flat_hold_wns_ps, shift (SS, TT, FF)
     - (the partition's own run)
     - +18.3, +5.5, -16.1 (total -214.5)
   * - flat_phy_rx_hold_ps, func (SS, TT, FF)
     - (the partition's own run)
     - +356.8, +234.8, +165.7

The clock tree check in its present form, with per-clock counting and the
shift mode, was run on run 032's routed netlists and parasitics with
``make check-clock-tree-<level>`` and ``BUILD`` set to a folder of links to
that run's sign-off outputs. Every func figure and verdict came
out as in run 032. In func clk_core is counted at 22,497 register clock pins
of the top, 823 in each copy among them. The other 50,424 that the timer
lists under it are the copies' receive and transmit registers, which have
no clk_core arrival under case analysis and are not counted. No register
clock pin of either level has the arrivals of two clocks in either mode. In
shift scan_clk reaches all 73,011 register clock pins of the top and all
7,126 of tl_lane alone. Every verdict passed in both modes. The figures of
the top are in ps.

.. list-table::
   :header-rows: 1

   * - Figure, usb4_tl
     - SS
     - TT
     - FF
   * - clk_core skew across the levels, func
     - 59.4
     - 49.2
     - 49.2
   * - clk_core skew within the top, func
     - 53.5
     - 49.2
     - 47.9
   * - clk_core skew within each copy, func
     - 18.7
     - 12.1
     - 10.9
   * - clk_core insertion, func
     - 504.5
     - 372.7
     - 305.7
   * - scan_clk skew across the levels, shift
     - 59.4
     - 60.0
     - 73.4
   * - scan_clk skew within the top, shift
     - 53.5
     - 49.2
     - 54.3
   * - scan_clk skew within the copies, shift
     - 19.7 to 27.8
     - 18.7 to 28.1
     - 25.1 to 33.7
   * - scan_clk insertion, shift
     - 522.1
     - 396.2
     - 333.8
   * - SRAM clock lead, func and shift
     - 102.5
     - 69.2
     - 49.3

In shift the registers of a copy take scan_clk through all three of its
clock pins, whose trees differ in insertion, so the skew within a copy spans
the three trees. In the partition alone it is 23.5, 23.2 and 23.8 ps at SS,
TT and FF, against 18.7, 12.1 and 10.9 ps for the clk_core tree alone. The
partition's scan_clk insertion (205.0, 159.8 and 135.9 ps) includes the
20 ps late source latency of its shift constraints. Across the levels the
scan_clk skew at FF (73.4 ps) is the largest clock figure of either mode,
with 26.6 ps left to the limit.

At the top the Gray spread is larger than in the partition alone on the two
buses that clk_core launches (the deskew FIFO's read pointer and the transmit
FIFO's write pointer, 81.1 to 85.6 ps at SS). Their arrivals count from the
top's clock port, and the early and late derates act on the whole clk_core
path of about 500 ps, which the spread does not credit as common to the
bits. The buses launched by the lane clocks read 49.3 to 61.7 ps, close to
the partition's own figures.

The hold buffers of the run 032 build stand as follows, by the classes of
the section Hold buffers (count and area in um2).

.. list-table::
   :header-rows: 1

   * - Location
     - tl_lane, run 032
     - usb4_tl, run 032
   * - SRAM pins
     - none
     - 593, 43.46
   * - partition pins
     - none
     - none
   * - ports of the level
     - 466, 42.11
     - 693, 55.48
   * - Gray pointer buses
     - none
     - none
   * - clock-domain crossings
     - 6, 0.44
     - 28, 2.58
   * - scan chain inputs
     - none
     - 9,574, 796.97
   * - elsewhere
     - 4, 0.32
     - 565, 44.94

In tl_lane nearly all hold buffers stand at the partition's pins, 339 of
them on phy_rx_data. At the top 84.5% of their area is on scan inputs, most
of it in the egress and ingress blocks, 4.6% is at the SRAMs (262 buffers
at the first ingress buffer's RAM), and none is at the partition pins or on
a Gray pointer.

The flat check's one miss is hold at the register port's outputs in shift
at FF: reg_rdata[28] at -16.1 ps, then reg_rdata[14] and [15]. The port
budgets count from the register nearest the mean clock arrival of all the
session's registers, which in the flat session include the partitions'.
In shift the partitions' clock pins wait for their lane muxes' scan branch,
so at FF that reference is a register of u_lane_5 at 308.2 ps after the
scan_clk port, against 233.6 ps at the launching register in the top.
Sign-off's own session of the top passes the same outputs by 38.7 ps. The
top's clock tree now pads its own registers to meet the partitions'
registers in shift at FF (finding D1, Specification of usb4_tl, section
Clock trees), so that the flat reference and the top's own lie together.
Its layout trials are run 035, and the closing run 036 is to give its
figures. Runs 031 and 033 record earlier trials.

Every bad input of ``make checks-fail`` failed with its message in run 032.
The scan cases read that build's placed lane, where 140 of 1,542 bits left
the cut chain wrong and 256 of 1,547 the chain through a first stage.
