Integration of usb4_tl
======================

usb4_tl is placed in the chip as one hard block of 498.852 x 285.39 um in
ASAP7, with an L-shaped outline. It holds eight copies of the lane partition
tl_lane in a row along its south edge, its own logic and 12 SRAMs in the
west leg above lanes 0 to 3, and leaves the notch above lanes 4 to 7 to the
chip. The PHY ports lie on the south edge, the adapter streams on the two
inner edges of the notch, and the register port, clk_core, cfg_clk, their
resets and the test ports on the north edge of the west leg. Supplies
enter on M7.

Every figure in this document names the run that made it, in the title of
its table or in a column of its own. A figure marked "report" was read in
the reports of that run's build: its sign-off report, the sign-off timing
tables, the layout database and the own checks that ran on its netlists and
parasitics. A figure marked "record" is quoted from the run's record in
runs/.

The closing run (run 032, commit c2f8e35, both layouts built at 8e638b0)
builds both levels with the lane's transmit restart (review finding C1), the
scan_en gates at scan_out (C6) and the top's clock tree of C7. Its
partition gives SIGNOFF PASS. The top's sign-off run of run 032 was still
under way when this text was written, so the top is not signed off at the
current commit, and the top's figures that need it still come from run 029
(layout of 9aad217, with the partition's layout of run 023). Run 029
reported every check within its limits and failed only on two stale
pending rows, but its layout predates the three changes above.

Outline and placement
---------------------

Coordinates are in um from the block's lower-left corner, in orientation
R0. The outline is the polygon (0, 0), (498.852, 0), (498.852, 174.15),
(249.426, 174.15), (249.426, 285.39), (0, 285.39), which encloses 114,621
um2. The layout's die area is the bounding box (142,367 um2). The notch
carries a placement blockage and an obstruction on every layer from M1 to
M7, and no cell, wire or supply strap of the block enters it. No wire of the
block lies above M7.

.. list-table:: Regions (layout of run 032, report)
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - bounding box
     - 0 to 498.852
     - 0 to 285.39
     - die area of the layout
   * - core
     - 1.08 to 497.772
     - 1.08 to 284.31
     - margins of 1.08
   * - notch
     - 249.426 to 498.852
     - 174.15 to 285.39
     - left to the chip (the display engine in the specification's
       floorplan)
   * - south strip
     - 1.08 to 497.772
     - 1.08 to 9.18
     - PHY port buffers, lane clock muxes
   * - partition row
     - 1.296 to 497.394
     - 9.18 to 139.32
     - u_lane_0 to u_lane_7
   * - bus strip
     - 1.08 to 497.772
     - 139.32 to 174.15
     - lane buses, repeaters of lanes 4 to 7, clk_core trunk. East of
       x = 312.768 the rows end at y = 145.8
   * - west leg
     - 1.08 to 249.426
     - 174.15 to 284.31
     - top logic and the 12 SRAMs

.. list-table:: Macros (layout of run 032, report)
   :header-rows: 1

   * - Instances
     - Lower-left corner
     - Size
     - Orientation
   * - u_lane_0 to u_lane_7 (tl_lane)
     - x = 1.296, 64.368, 127.872, 190.944, 254.448, 317.952, 381.024,
       444.096, at y = 9.18
     - 53.298 x 130.14
     - R0
   * - u_ingress_ram_p.u_macro (fakeram_256x128)
     - x = 3.24 + 36.72 p, y = 196.56
     - 16.72 x 84.0
     - MY
   * - u_credit_ram_p.u_macro (fakeregfile_32x46)
     - x = 3.24 + 36.72 p, y = 174.96
     - 6.08 x 16.8
     - MY
   * - u_path_table_p.u_macro (fakeram_32x46)
     - x = 13.662 + 36.72 p, y = 179.28
     - 6.08 x 11.2
     - MY

The channels between partitions are 9.774 or 10.206 um wide (layout of run
032) and hold no rows. Partitions and SRAMs keep a halo of 2.16 um.

Pins
----

Every signal pin is on M4 or M5. The north and south pins lie on the
block's outline, on M5. The adapter pins lie along the two inner edges of
the notch, on M4 for adapters 0 and 1 and on M5 for adapters 2 and 3.
Positions are pin centres.

.. list-table:: Signal pins (layout of run 032, report)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - phy_rx_data_n, rx_clk_n, rx_rst_n_n
     - south, y = 0.042
     - M5
     - below the west half of partition n (next table)
   * - phy_tx_data_n, tx_clk_n, tx_rst_n_n
     - south, y = 0.042
     - M5
     - below the east half of partition n
   * - ad_in_*_0, ad_out_*_0
     - west edge of the notch, x = 249.138
     - M4
     - y = 231.516 to 283.356
   * - ad_in_*_1, ad_out_*_1
     - west edge of the notch, x = 249.138
     - M4
     - y = 179.292 to 231.132
   * - ad_in_*_2, ad_out_*_2
     - south edge of the notch, y = 173.862
     - M5
     - x = 251.436 to 303.276
   * - ad_in_*_3, ad_out_*_3
     - south edge of the notch, y = 173.862
     - M5
     - x = 303.66 to 355.5
   * - reg_*, cfg_rst_n
     - north, y = 285.348
     - M5
     - x = 2.316 to 133.068
   * - scan_in, scan_out
     - north, y = 285.348
     - M5
     - x = 1.164 to 248.268
   * - core_rst_n, cfg_clk
     - north, y = 285.348
     - M5
     - x = 207.276 and 227.724
   * - scan_clk, clk_core, test_mode, scan_en
     - north, y = 285.348
     - M5
     - x = 237.516, 237.612, 240.204 and 242.028, above the inner corner
       of the L

The adapter pins are 0.384 um deep, stand 0.384 um apart and end 0.096 um
short of the notch's edge, inside the west leg or the bus strip, because
the pin placer takes the notch's obstruction for metal that a pin may not
touch. The chip's wires to them cross that gap and the notch's edge.

.. list-table:: PHY pins by lane, x (layout of run 032, report)
   :header-rows: 1

   * - Lane
     - Receive pins
     - rx_clk_n
     - Transmit pins
     - tx_clk_n
   * - 0
     - 18.924 to 26.796
     - 22.86
     - 28.62 to 35.916
     - 28.62
   * - 1
     - 72.492 to 89.868
     - 72.492
     - 91.596 to 98.988
     - 91.596
   * - 2
     - 136.044 to 153.42
     - 136.044
     - 155.148 to 162.54
     - 155.148
   * - 3
     - 199.212 to 216.492
     - 199.212
     - 218.22 to 225.612
     - 218.22
   * - 4
     - 262.572 to 279.948
     - 262.572
     - 281.772 to 289.068
     - 281.772
   * - 5
     - 326.124 to 343.5
     - 326.124
     - 345.228 to 352.62
     - 345.228
   * - 6
     - 389.196 to 406.572
     - 389.196
     - 408.3 to 415.692
     - 408.3
   * - 7
     - 452.268 to 469.644
     - 452.268
     - 471.18 to 478.764
     - 471.18

Power
-----

The block has one supply pair, VDD at 0.7 V and VSS. Its supply pins are
the M7 straps that cross the whole L: 92 of each net, 0.288 um wide, every
5.4 um. VDD strap k (k = 0 to 91) lies at x = 2.798 + 5.4 k and VSS strap k
at x = 2.286 + 5.4 k, both measured at the strap's west edge. Straps 0 to
45 run from y = 1.071 to 284.319, and straps 46 to 91 end at y = 174.078,
below the notch. The specification takes the chip's grid to feed the M7
straps from M8 straps.

.. list-table:: Grid (flow settings at 8e638b0, pin shapes of run 032)
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - every row
     - rails of the top's cells
   * - M5
     - 0.12
     - 5.4, and 1.08 over the SRAMs
     - top straps. The SRAMs' supply pins are on M4, which the M5 straps
       cross
   * - M6
     - 0.288
     - 5.4
     - top straps
   * - M7
     - 0.288
     - 5.4
     - the block's supply pins, joined to the M6 straps of the top and to
       the partitions' M6 pins
   * - M6, inside tl_lane
     - 0.288
     - 10.8
     - the partition's 12 VDD and 12 VSS pins, from x = 1.08 to 52.218 of
       the partition

The 3% static drop limit is split into 1% inside the partition and 2% in
the top, at the partition's supply pins. Sign-off held each M7 pin shape of
the top, and each M6 pin shape of the partition, at the ideal supply, so
the resistance of the chip's grid and of the M7 straps between the chip's
M8 crossings is not in these figures.

.. list-table:: Static IR drop (report)
   :header-rows: 1

   * - Level
     - Limit
     - Drop
     - Worst place
     - Run
   * - tl_lane, VDD
     - 1%
     - 0.685%, 4.80 mV
     - clkbuf_0_clk_core, (29.754, 83.97) of the partition
     - 032
   * - tl_lane, VSS
     - 1%
     - 0.711%, 4.98 mV
     - clkbuf_0_clk_core, (29.754, 84.24) of the partition
     - 032
   * - usb4_tl, VDD
     - 2%
     - 1.075%, 7.53 mV (estimate)
     - clkbuf_leaf_3_clock_srams_net, (48.816, 193.05)
     - 029
   * - usb4_tl, VSS
     - 2%
     - 1.083%, 7.58 mV (estimate)
     - u_credit_ram_1.u_macro, (43, 182.736)
     - 029
   * - sum at a partition's cell
     - 3%
     - 1.79% at most (estimate)
     -
     - 032 (partition) and 029 (top)

Power and drop rest on the workload of the top testbench (+test=workload,
mode func, corner TT). For each SRAM sign-off adds the specification's
macro power to the power that the SRAM's typical-only Liberty gives on that
workload, and each tl_lane copy counts with the power of the partition's
own sign-off run, drawn at its pins. Both figures are therefore estimates.

.. list-table:: Power on the workload (mW, report, estimates)
   :header-rows: 1

   * - Part
     - Copies
     - Liberty, on the workload
     - Added
     - Used per copy
     - Run
   * - fakeram_256x128
     - 4
     - 3.00
     - 5.0
     - 8.00
     - 029
   * - fakeram_32x46
     - 4
     - 2.99
     - 1.5
     - 4.49
     - 029
   * - fakeregfile_32x46
     - 4
     - 5.84
     - 1.5
     - 7.34
     - 029
   * - tl_lane
     - 8
     - 3.327, the partition's own run
     -
     - 3.33
     - 023, used by 029
   * - macros together
     -
     -
     -
     - 105.9
     - 029
   * - the top's own cells
     -
     -
     -
     - 20.6
     - 029
   * - usb4_tl
     -
     -
     -
     - 126.5
     - 029

Clocks
------

Every clock enters at a port of the block and is buffered inside it. The
arrival figures below are the latest and earliest register clock arrivals
from the port, with the constraints' 5% late derate, from the own clock
tree check. That check reads the partitions' netlists and parasitics, not
their views. Sign-off's mean arrival at the top's own registers (midway
between early and late) is the edge that the port budgets count from, and
the chip's registers on the other side of a port should be clocked at it.

.. list-table:: Register clock arrival from the block's port, SS / TT / FF (ps, run 029, report)
   :header-rows: 1

   * - Clock
     - Registers
     - Arrival, earliest to latest
     - Skew
     - Mean at the top's own registers
   * - clk_core
     - 22,493 in the top and the eight copies
     - 446.2-519.3 / 326.8-379.7 / 261.2-311.7
     - 73.1 / 52.9 / 50.6 across the levels, 39.9 / 32.8 / 30.6 within the
       top, 12.1 / 7.5 / 8.7 within each copy
     - 432.9 / 321.2 / 259.8, every port register within 21.8 / 13.1 /
       12.3
   * - cfg_clk
     - 90
     - 474.3-487.2 / 340.8-351.5 / 265.1-275.5
     - 12.9 / 10.6 / 10.5
     - 465.0 / 332.1 / 258.1
   * - rx_clk_n
     - 4,174 a lane
     - 200.0-218.1 / 152.1-165.7 / 125.0-137.8 over all lanes
     - 16.3 / 12.2 / 11.9
     - none (no top register)
   * - tx_clk_n
     - 2,127 a lane
     - 197.7-216.6 / 146.3-159.7 / 115.4-129.1 over all lanes
     - 11.5 / 8.3 / 10.1
     - none (no top register)
   * - scan_clk (shift)
     - not measured by the own check
     -
     -
     - 449.2 / 333.1 / 269.5, every port register within 25.5 / 13.0 /
       12.3

The targets are 600 ps of clk_core insertion, 350 ps of lane clock
insertion, 80 ps of skew within a domain and 100 ps of clk_core skew across
the levels (Specification of usb4_tl, section Clock trees). The chip
balances against the block as follows:

- clk_core: the adapters' registers should see clk_core at the block's mean
  arrival (432.9 ps after the clk_core port at SS in run 029). An adapter
  clocked earlier than that spends hold slack of the adapter inputs and
  setup slack of the adapter outputs, and one clocked later spends the
  setup slack of the inputs and the hold slack of the outputs (section Port
  budgets).
- cfg_clk: the same holds for the register requester, against the mean of
  cfg_clk (465.0 ps at SS in run 029).
- rx_clk_n and tx_clk_n: the PHY budgets count from the clock port's own
  edge, because the lane clocks reach no register of the top. The lane
  clock insertion is inside the block's share and needs no balancing.
- scan_clk: the tester budgets count from the mean arrival at the top's
  registers in shift.

The SRAM clock pins are scheduled ahead of the registers that drive them.
With the driving flops' clock-to-output, the lead covers the SRAMs' 50 ps
hold, a figure of their typical-only view, so the lead is an estimate.
Inside a partition the own check gives the partition's own insertion from
its pins.

.. list-table:: Clock figures against their targets (report)
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - least SRAM clock lead, SS / TT / FF
     - 45 ps at FF
     - 104.3 / 76.1 / 58.9 ps (estimate)
     - 029
   * - partition insertion from its pins at SS, clk_core, rx_clk, tx_clk
     - counted in the block's insertion above
     - 191.8, 193.2 and 188.1 ps (record)
     - 023
   * - partition skew at SS
     - 80 ps
     - 16.3 ps at most (record)
     - 023

The Gray pointer buses all lie inside the partitions. Their spread, the
latest late arrival of a bus's bits at the first synchronizer stage less the
earliest early one, is held to 300 ps. Read flat behind the top's clock
tree, the two buses that clk_core launches spread more than in the
partition alone, because the early and late derates act on the whole
clk_core path of about 520 ps.

.. list-table:: Gray pointer spread, SS / TT / FF (ps, report)
   :header-rows: 1

   * - Buses
     - Spread
     - Run
   * - the partition's 4 buses, partition alone
     - 64.3 / 44.4 / 34.3
     - 023 (netlist and parasitics of run 029's build)
   * - the copies' 32 buses, read flat with the top
     - 82.0 / 58.2 / 46.7
     - 029
   * - the top's own cells
     - no pointer bus
     - 029

Resets
------

Every domain has its own active-low reset, asserted asynchronously and
released on the second rising edge of the domain's clock by a reset
synchronizer (core_rst_n and cfg_rst_n in the top, the lane resets and
core_rst_n again inside each partition). All other registers reset
synchronously from the synchronizer's output, so a reset takes effect only
while its clock runs. The specification sets no order between the resets.
A domain in reset is seen by the others only through its ready flags, and
no port takes a transfer while the logic behind it is in reset.

.. list-table:: Each reset alone (Interface of usb4_tl, section Reset of one domain at the top)
   :header-rows: 1

   * - Reset
     - Released on
     - Effect
   * - core_rst_n
     - clk_core
     - every port, stream and counter restarts. Path valid bits clear, and
       the credit RAMs and egress credit registers are cleared by a 32-cycle
       sweep. ad_in_dst_ready and ad_out_src_ready stay low until the sweep
       ends. The lanes restart as their partitions state, with both FIFOs
       emptied. Each link partner sees the reset as in section Link start
       and restart
   * - cfg_rst_n
     - cfg_clk
     - the register port's cfg_clk side restarts. A request in flight is
       completed or dropped whole in clk_core. Traffic is not touched
   * - rx_rst_n_n
     - rx_clk_n
     - lane n stops receiving. Its port loses alignment, drops the packet in
       progress (counted as dropped) and aligns again once the lane is back.
       The dropped packet's words that arrived are freed, and the next
       credit sync returns the rest
   * - tx_rst_n_n
     - tx_clk_n
     - lane n's transmit credits clear. The lane finishes the block on the
       line and sends control half blocks of zeros until the first block
       after the reset, and its first frame after the reset as control
       blocks of zero payload. The port sends nothing until both lanes are
       ready, then restarts at a block boundary on both lanes. Words of
       blocks not yet sent are lost and returned by the next credit sync

The top testbench brings the block up in this order, which is the order
that every bench run simulates: every reset low, with every clock running,
up to the third rising edge of cfg_clk, then cfg_rst_n, core_rst_n and
every tx_rst_n_n released together, then each rx_rst_n_n released once its
lane's incoming stream is running. The own reset check holds every reset
for 100 ns and releases all of them together, and the 17 control outputs of
the top must be known at every sample from the release to 600 ns. They were
in run 029's build, on the RTL and on the synthesized netlist.

Test
----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode, scan_en
     - Clocks
     - Held low by the chip or tester
   * - func
     - 0, 0
     - each domain on its own clock
     - scan_clk, scan_in
   * - shift
     - 1, 1
     - every domain on scan_clk through the clock muxes
     - clk_core, cfg_clk, rx_clk_n, tx_clk_n

The clock muxes (u_clock_mux_core, u_clock_mux_cfg and one per lane clock)
are plain AND-OR cells, so test_mode must change only while the functional
clocks and scan_clk are all low. Sign-off holds test_mode and scan_en
constant in each mode, so the capture cycle and the timing of scan_en
between shift and capture are neither signed off nor simulated, and no
pattern tests the functional logic. The layout flow times scan_en against
the shift budget of scan_in.

The block has 60 chains between scan_in[i] and scan_out[i]. Each begins
and ends on a clk_core register, and a DLLx1 or DLLx2 lockup latch stands
wherever a chain passes from one clock tree to another. The latch is
transparent while scan_clk is low and gives the next tree's first flop half
a shift period of hold. Each scan_out[i] leaves the block through an AND2
gate with scan_en (g_scan_gate[i].u_gate), behind the partition's chain end
or the last flop of the top's chain. scan_out is therefore 0 in func,
sign-off times it in shift only, and the chip may leave it unconnected or
unsampled in func.

.. list-table:: Scan chains (report)
   :header-rows: 1

   * - Chains
     - Level
     - Flops each
     - Trees passed
     - Lockup latches
     - Run
   * - 6n to 6n+5 (n = 0 to 7)
     - u_lane_n
     - 1,173 to 1,175
     - clk_core, rx_clk, tx_clk
     - three a chain, 18 a partition, all DLLx1
     - 023
   * - 48 to 59
     - top
     - 1,330 to 1,332
     - clk_core, cfg_clk
     - two a chain, 24 in all: 22 DLLx1, and DLLx2 at scan_lockup_5_10 and
       scan_lockup_0_1, which repair upsized in placement and in the clock
       tree stage
     - 029

All 60 chains shift in parallel, so a load takes as many scan_clk cycles
as the longest chain has flops (1,332 in run 029, 13.32 us at the 10 ns
period). The tester changes the inputs 2 to 4 ns after a scan_clk edge and
strobes the outputs 2 ns before the next one.

The own scan check simulates the shift of the routed netlists twice, with
test_mode and scan_en high, the functional clocks low and every reset held
high. The second run holds the output of every synchronizer first stage
unknown from the first cycle to the last (210 at the top, 26 in each
partition copy and 2 of the top's), and backs the shift hold cut into these
stages (Timing constraints, section Exceptions). On run 029's netlists,
which have no scan_en gates, both runs moved 22,929 random bits through all
60 chains without an error (checked without the gate count). The gated top
passed the same check placed, at e639455. Shift with a reset asserted was
not simulated.

Timing
------

Sign-off times each level on its own, the top with the partitions'
timing views. Setup counts recovery and the outputs' budgets in, and hold
the outputs' budgets. In runs 029 and 032 setup and hold were met in both
modes at every corner.

.. list-table:: Worst sign-off slack, setup / hold (ps, report)
   :header-rows: 1

   * - Level
     - Mode
     - SS
     - TT
     - FF
     - Run
   * - tl_lane
     - func
     - +66.4 / +18.2
     - +121.4 / +10.7
     - +143.8 / +3.3
     - 032
   * - tl_lane
     - shift
     - +653.8 / +18.2
     - +716.6 / +10.7
     - +750.3 / +3.1
     - 032
   * - usb4_tl
     - func
     - +10.8 / +14.8
     - +147.9 / +16.4
     - +203.5 / +10.2
     - 029
   * - usb4_tl
     - shift
     - +234.9 / +14.8
     - +409.8 / +16.4
     - +504.8 / +10.1
     - 029

The own flat timing check times the partitions' netlists and parasitics
with the top's in one session for each mode and corner. There the mean
clock arrival, and with it the register that the port budgets count from,
takes in the partitions' registers as well.

.. list-table:: Flat timing across the levels, worst slack, setup / hold (ps, report)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
     - Run
   * - func
     - -0.7 (ad_in_data_1[2]) / +14.8
     - +115.4 / +13.9
     - +139.4 / +2.2
     - 029
   * - shift
     - +59.8 / +14.8
     - +273.2 / +9.4
     - +388.1 / -2.7 (ad_out_src_ready_2)
     - 029
   * - func
     - +18.4 / +15.9
     - +115.4 / +13.9
     - +139.4 / +2.2
     - 031, trial of the tree step of a5d8fd6 (record)
   * - shift
     - +64.0 / +15.9
     - +274.4 / +8.9
     - not given / -4.2 (ad_out_data_2[42])
     - 031, trial (record)

Port budgets
------------

The budgets count from the top's register nearest the mean clock arrival
(section Clocks), except the PHY ports, which count from their clock port's
edge. Every input is taken to be driven by a BUFx4_ASAP7_75t_R and every
output to drive 5 fF. A weaker driver or a heavier load needs the budgets
timed again. Their derivation and the budgets of the partition are in
Timing constraints, section Port budgets.

.. list-table:: Top budgets and the worst sign-off slack (ps, run 029, report)
   :header-rows: 1

   * - Ports
     - Mode, clock
     - Outside, min / max
     - Worst setup slack (SS)
     - Worst hold slack (FF)
   * - phy_rx_data_n
     - func, rx_clk_n port edge
     - 0 / 1300 in
     - +1390.8 (estimate)
     - +74.8 (estimate)
   * - phy_tx_data_n
     - func, tx_clk_n port edge
     - 0 / 1300 out
     - +1391.6 (estimate)
     - +183.1 (estimate)
   * - ad_in_valid_a, ad_in_data_a, ad_in_src_ready_a, ad_out_credit_a,
       ad_out_dst_ready_a
     - func, clk_core
     - 0 / 470 in
     - +10.8 (ad_in_data_1[2])
     - +12.6 (ad_in_data_0[16])
   * - ad_in_credit_a, ad_in_dst_ready_a, ad_out_valid_a, ad_out_data_a,
       ad_out_src_ready_a
     - func, clk_core
     - 0 / 470 out
     - +90.1 (ad_out_data_1[55])
     - +53.7 (ad_out_src_ready_2)
   * - reg_req, reg_write, reg_addr, reg_wdata
     - func, cfg_clk
     - 0 / 2200 in
     - +2315.0
     - +13.8 (reg_addr[7])
   * - reg_ack, reg_rdata
     - func, cfg_clk
     - 0 / 2200 out
     - +2242.8
     - +105.1
   * - phy_rx_data_n, ad_* inputs, reg_* inputs, scan_in
     - shift, scan_clk
     - 2000 / 4000 in
     - +4744.3 (scan_in[46], estimate)
     - +1999.1 (scan_in[1], estimate)
   * - every output
     - shift, scan_clk
     - 0 / 2000 out
     - +6637.6 (scan_out[42], estimate)
     - +54.5 (ad_out_src_ready_2)
   * - core_rst_n, cfg_rst_n, rx_rst_n_n, tx_rst_n_n
     - both, asynchronous
     - 900 ps bound to the reset synchronizers, no removal check
     - +251.3 (func), +234.9 (shift), core_rst_n into u_lane_0
     -

The paths of the PHY ports and of chains 0 to 47 end or begin inside the
partitions, which sign-off times on their views, so their slacks are
estimates. test_mode is static in both modes. scan_out has a budget in func
as well, but its gate holds it at 0 there, so no func path to it is timed.
Run 029's layout still timed scan_out in func under a multicycle of four
clk_core cycles, which the gate has since removed.

Cells and hold buffers
----------------------

.. list-table:: Cells (report)
   :header-rows: 1

   * - Figure
     - Limit
     - tl_lane
     - usb4_tl
     - Run
   * - logic cells (the top's own, partitions not counted)
     - the size check of sign-off
     - 17,349
     - 51,772
     - 032, 029
   * - SLVT share of cells
     - 32%
     - 2.94%
     - 16.28%
     - 023, 029
   * - hold buffers, share of cell area
     - 8% partition, 9% top
     - 1.05%
     - 7.39%
     - 023, 029

Hold repair names every cell that it inserts hold<N>, and the own check
follows each back to its driver and forward to its loads (Own checks,
section Hold buffers).

.. list-table:: Hold buffers by location, count and area in um2 (report)
   :header-rows: 1

   * - Location
     - tl_lane
     - usb4_tl
   * - SRAM pins
     - none
     - 415, 26.75
   * - partition pins
     - none
     - none
   * - ports of the level
     - 466, 42.12
     - 528, 40.71
   * - Gray pointer buses
     - none
     - none
   * - clock-domain crossings
     - none
     - 10, 0.79
   * - scan chain inputs
     - none
     - 9,178, 767.56
   * - elsewhere
     - 5, 0.29
     - 1,161, 98.21
   * - run
     - layout of 023, read in run 029's build
     - 029

In tl_lane nearly all hold buffers stand at the partition's pins, 352 of
them on phy_rx_data. At the top 82% of their area is on scan inputs, most
of it in the egress blocks, 2.9% is at the SRAMs (208 buffers at the first
ingress buffer's RAM), and none is at the partition pins or on a Gray
pointer.

Link start and restart
----------------------

After the resets are released, a lane reaches block and frame lock within
30 us of a clean signal, and a port aligns once both its lanes deliver the
same align block. STATUS (address 0x08) then reads 0x001F_FFFF: every
lane_rx_ready and lane_tx_ready set, the four ports aligned and the credit
RAMs cleared. The top testbench waits for that value before it writes any
path. A path is written as PATH_LOW, PATH_HIGH and PATH_COMMAND with bit 8
set, and the receiving end sends the path's first credit word. An adapter
stream is up while both its src_ready and dst_ready are high. The block
then returns eight credits on ad_in, and an adapter must offer at least 33
credits on ad_out to receive packets of every length (Interface of usb4_tl,
section Adapter streams).

A lane reset alone restarts its port as the reset table states, and the
port aligns again by itself. The lane's control half blocks during a
transmit reset, and the control blocks of its first frame after it, give
the partner's port a sync mismatch against the other lane, so the partner
realigns and drops the packet in progress instead of delivering one with
wrong high-lane words. Packets sent before the partner locks on the
restarted lane again are lost, and their credits come back with the next
credit sync of their path.

When a link partner (router B) resets its core, and this block (router A)
stays up, B sends no abort word. Its lanes keep block and frame lock and
send control blocks of zero payload while its core restarts. A ends the
packet in progress on that port at the first all-zero word in a control
block pair, as an abort word would: the packet is not delivered, its words
that arrived are freed and counted as received, and a credit word returns
them. If B's two lanes stop in different block pairs, A's port can lose
alignment first, and the packet is then dropped and counted as after a
receive reset. Packets that A sends meanwhile reach paths that are invalid
at B, which drops and counts them. B's port restarts with an align block
pair and sends no packet or credit sync before its own receive side is
aligned.

B's path valid bits and totals restarted with its core, and A's did not.
The connection manager restarts the paths between the two routers at both
ends without a core reset of A, in this order (Interface of usb4_tl,
section Reset of a link partner):

#. At A, write invalid the entries of the paths from B to A.
#. Stop every source of A that sends to B on that port (its adapters and
   the paths whose output is the port) and wait 2 us, so that no word of
   these paths is in flight either way.
#. At B, write valid the entries of the paths from A to B.
#. At A, write valid the entries of the paths from B to A.
#. Wait 16 us, one turn of A's credit syncs over the 32 HopIDs and the
   drain time, and then let A's sources send again.

A keeps its spent totals throughout. B takes the total of A's next credit
sync of each HopID as its received total, and its answer gives A exactly
B's allotment, so A's credit is wrong until then and its sources must wait
for it. If A's core was reset as well, its totals restarted at zero and the
wait of step 5 can be left out. A core reset of usb4_tl itself is seen by
each of its partners in the same way, with the roles exchanged.

The bench's run partner_reset plays a partner's core reset inside a
33-word packet on ports 0 and 3, and restarts port 3's cut path in this
order. A copy of the bench without the wait of step 5 failed the run's
credit check (Verification of usb4_tl, section Not covered).

Estimates
---------

These figures rest on the SRAMs' typical-only model or on the partition's
abstract (its LEF and timing views), and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
     - Run
   * - static drop of the top and its power
     - the SRAMs' typical Liberty power plus the specification's macro
       power, and each partition's power from its own run drawn at its pins
     - 029
   * - slack of every path into or out of an SRAM, among them the worst
       hold slack of func at SS (+14.8 ps, u_ingress_ram_0 read data)
     - the SRAMs' typical-only views, derated by 10%
     - 029
   * - SRAM clock lead
     - the SRAMs' 50 ps hold in their typical-only views
     - 029
   * - the top's sign-off slack at the partitions' pins (PHY ports, chains
       0 to 47, the core side) and the minimum period at their clock pins
     - the partition's timing views
     - 029 (views of the layout of run 023)
   * - drop at a partition's cell
     - the partition's own drop added to the top's, whose analysis sees the
       partition only as its pins and its power
     - 032 (partition) and 029 (top)

The own clock tree, Gray spread and flat timing checks read the partitions'
netlists and parasitics, so their clock figures are not estimates. Their
paths through the SRAMs still are.

Known limitations
-----------------

At the current commit:

- the top is not signed off. Its closing run (run 032) was under way, and
  the figures of its last whole run (run 029) describe a layout without the
  changes of findings C1, C6 and C7
- the flat timing check's shift hold at FF missed the adapter outputs by
  4.2 ps in run 031's trial of the top's clock tree (ad_out_data_2[42]). In
  shift the partitions' clock pins wait for their lane muxes' scan branch,
  so at FF the partitions' registers, among them the register that the
  flat session takes as the reference, see scan_clk about 57 ps after the
  top's own. The tree step of that trial is the one that run 032 builds,
  and nothing has been changed for this miss
- a router whose core resets parses its partner's stream from the first
  align block pair that it finds, which can fall inside one of the
  partner's packets. A payload word that passes the HEC check as a data
  header of legal length then opens a false packet, which control block
  pairs do not end, and which can take the partner's next header as
  payload once the paths are valid again. This was found by reasoning and
  not run, because the testbench's payload words always carry a wrong HEC
  (Verification of usb4_tl, section Weaknesses seen and not mended)
- the credit return meets its bound of 8 clk_core cycles with no cycle to
  spare, so any stage added on that path must be taken out elsewhere
- the capture cycle and the timing of scan_en between shift and capture are
  neither signed off nor simulated, and no pattern tests the functional
  logic
- the SRAMs have typical views only and no layout, so DRC and LVS see them
  as their LEF pins. In run 029 DRC ran on 290 of the die's 1,450 windows,
  LVS traced metal and vias to the cells' pins without device extraction,
  and at the top it traced the partitions to their pins without checking
  inside them
- the own clock check counts a register that clk_core and another clock
  both reach under the other clock only (Own checks, section Clock trees)
- the equivalence of netlist and RTL was compared with scan_en at 0 and
  without the scan outputs
- the drop analysis is static. The top's own drop analysis that chose the
  grid read about a third higher than sign-off and is not committed

Hand-off views
--------------

``make handoff`` builds the views of each level (LEVEL is tl_lane or usb4_tl)
from its signed-off database and sign-off's parasitics into
build/handoff/LEVEL/. It also runs at the end of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - LEVEL.gds
     - layout, the top's merged with the partition's
     - copy of the flow's final.gds
   * - tl_lane.lef
     - abstract of the partition, the one that the top's layout reads
     - copy of the partition's view (flow/views.tcl)
   * - usb4_tl.lef
     - abstract of the top: the L outline, the notch blocked on every routing
       and cut layer, the L blocked up to M7, signal pins grouped by edge,
       VDD and VSS on the M7 straps
     - flow/handoff_abstract.tcl
   * - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - timing model of both modes at each corner, one session a corner, from
       the flow SDC without set_driving_cell. usb4_tl_SS.lib and
       usb4_tl_FF.lib are estimates, because the SRAMs have a typical view
       only, and say so in their comment.
     - flow/handoff_views.tcl
   * - LEVEL.v
     - routed netlist with the scan chains
     - copy of the flow's final.v
   * - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - parasitics at each corner
     - copy of sign-off's extraction
   * - LEVEL.func.CORNER.sdc, LEVEL.shift.CORNER.sdc
     - each mode's sign-off constraints as plain SDC, with every port delay
       a number against its clock's edge (the early or late arrival at that
       corner of the register that sign-off takes as the clock's mean
       included) and the exceptions with their comments
     - flow/handoff_sdc.tcl

Each SDC is loaded in a session of its own with the files above alone, and
must constrain as many endpoints for setup and for hold, and hold as many
exceptions, as the sign-off file read with the sign-off helper. A mismatch
fails the step. ``make check-handoff-fails`` shows the test failing on a
partition SDC with one false path taken out. Logs and counts are in
build/handoff/LEVEL/log/.
