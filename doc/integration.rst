==============================
Guthrie-PDU Integration Notes
==============================

1 Block
=======

Guthrie-PDU is the iSCSI target PDU engine of the quad-port storage adapter,
delivered as a hard block in IHP SG13G2 for a 125 MHz core clock. It holds
the four port lanes (the partition ``pdu_lane``, hardened once and placed
four times), the command sequencer, the task unit and 12 SRAMs. Lanes 2 and
3 sit on the switched supply ``VDD_SW``, and everything else is always on.
Ports, registers and ordering rules are specified in Guthrie-PDU Interface,
and the architecture in Guthrie-PDU Specification.

Release 1.3 (commit ade6f04, tag ``v1.3``) is the block handed over.
Layout revision B is an all-layer revision of the same block for the same
socket (Guthrie-PDU Specification, section 15). Its current layout,
route23, carries three RTL fixes of the reset behaviour of the APB slave
and of the lane's configuration inputs (Guthrie-PDU Specification, section
8, and Interface, section 6) and antenna diodes at the macros' edges
(Specification, section 9), and signed off both levels (run record
"Antenna diodes at the macros' edges (route23)"). Flat timing of both
levels misses hold at the fast corner by up to 0.009 ns on three lane
input registers (section 14). No release tag has been made for it. What chip integration will see of revision B is
the following.

* The outline, the supply taps, the power intent, the clocks and the pins
  are those of release 1.3. Route23's pins equal release 1.3's pin table.
  Route22's pins, supply pins and outline equal release 1.3's rebuilt top,
  and route23's lane LEF equals route22's, which equals release 1.3's.
* The GDS, the netlists, the SPEF and the timing models are new, from a
  fresh layout of both levels.
* Both levels carry spare cells, and the ID register's functional
  revision is set in metal (section 15). The ID register reads
  0x4750_0101, as in release 1.3.
* A core reset now also resets the APB slave's handshake, so a transfer
  that meets it waits and is performed after it (section 8).
* Setup at the slow corner has more margin than release 1.3's, and the
  clock arrives at the session SRAM's read registers ahead of the
  registers round them, which the timing models include.

The block summary and the layout picture give route23's figures. The
supply power, the port register arrivals and the IR tables of section 12
are route15's (release 1.2), marked as such; route23's IR drop is in
section 14. Tables marked route9 (release 1.0) were not
measured again: the pins and taps come from the floorplan scripts and the
release 1.3 pin table, and route23's simulations passed on its own chains
and commands. The main figures are the following.

.. table:: Block summary, route23

   ========================  ==========================================================
   Item                      Value
   ========================  ==========================================================
   Die                       2,870.88 x 1,935.36 um
   Core                      2,810.40 x 1,874.88 um, 30.24 um inside the die
   Utilization               56.12% (cells of both levels and SRAMs over the core)
   Supplies                  ``VDD`` and ``VDD_SW`` at 1.2 V, ``VSS`` common
   Switched domain           Lanes 2 and 3 (``u_lane2``, ``u_lane3``) on ``VDD_SW``
   Signal layers             Metal1 to Metal5
   Grid layers               Metal1 rails, Metal5, TopMetal1 and TopMetal2
   Clocks                    ``clk`` 125 MHz, ``pclk`` 50 MHz, asynchronous
   Modes                     ``func``, ``sw_off``, ``shift``
   Power on the workload     49.88 mW at the typical corner
   DRC, LVS, antenna         0 errors, 13 of 13 items pass, 0 nets; no gate over the
                             antenna rule in the GDS with the macros' cells
   ========================  ==========================================================

2 Outline and pins
==================

The outline is a 3:2 rectangle at 56% utilization, fixed at RTL freeze
(Guthrie-PDU Specification, section 9.1). The 30.24 um margin round the
core holds the supply taps. The lanes are placed R0 in the west column, each
499.20 x 419.58 um, at the positions below (x and y from the die's
south-west corner).

.. table:: Lanes

   ============  ==================  ==========================  ============
   Instance      x (um)              y (um)                      Supply
   ============  ==================  ==========================  ============
   ``u_lane0``   50.40 to 549.60     1,485.54 to 1,905.12        ``VDD``
   ``u_lane1``   50.40 to 549.60     1,065.96 to 1,485.54        ``VDD``
   ``u_lane2``   50.40 to 549.60     449.82 to 869.40            ``VDD_SW``
   ``u_lane3``   50.40 to 549.60     30.24 to 449.82             ``VDD_SW``
   ============  ==================  ==========================  ============

The gap between lanes 1 and 2 takes the ``tcp_r2t_`` pins. The 12 SRAMs
stand in six rows of two between x 810 and 2,420 um, and the standard cells
fill the three streets between the rows, the arbiter column west of them and
the output column east of them, as the picture below shows.

.. figure:: ../runs/guthrie_pdu_layout.png

   Routed top level of route23 without routing, grid and fill: lanes 0 and 1
   (light) and 2 and 3 (the switched region, darker) in the west column, the
   SRAM rows with their keep-outs, and the standard cells in the streets and
   columns

The signal pins are listed below by edge, with their span along the edge.
North and south pins are 0.20 x 0.72 um, west and east pins 0.72 x 0.20 um,
each at the die edge. The LEF gives every pin's exact place.

.. table:: Signal pins by edge, route9

   =====  =============================================  ====  ================  =========================
   Edge   Group                                          Pins  Layer             Span (um)
   =====  =============================================  ====  ================  =========================
   North  ``apb_``, ``pclk``, ``presetn``                83    Metal2            x 2,297.28 to 2,840.16
   South  ``clk``, ``rst_n``, ``pm_``, ``scan_en``,      69    Metal2            x 550.56 to 769.44
          ``test_mode``, ``scan_in``, ``scan_out``
   West   ``tcp_rx0_``                                   46    Metal3            y 1,633.38 to 1,741.74
   West   ``tcp_rx1_``                                   46    Metal3            y 1,213.80 to 1,322.16
   West   ``tcp_r2t_``                                   67    Metal3            y 926.52 to 1,009.68
   West   ``tcp_rx2_``                                   46    Metal3            y 598.92 to 863.52
   West   ``tcp_rx3_``                                   46    Metal3            y 179.34 to 443.94
   East   ``dma_command_``                               130   Metal3            y 756.42 to 918.96
   East   ``dma_place_``                                 130   Metal3 (75),      y 28.14 to 1,007.16
                                                               Metal5 (55)
   =====  =============================================  ====  ================  =========================

Of the 663 signal pins, ``clk`` sits at x 608.16 um on the south edge and
``pclk`` at x 2,409.60 um on the north edge. Signals use Metal1 to Metal5
alone, and the grid's TopMetal1 and TopMetal2 straps cover the whole die at
a 60 um pitch. The LEF blocks every layer from Metal1 to TopMetal2, so no
chip-level route crosses the block.

3 Supplies and taps
===================

The chip's top fixes the supply taps. Each is a 30 x 30 um TopMetal2 pin
centred 15 um inside the die edge. Their centres are listed below, with x
from the west edge of the die.

.. table:: Supply taps, route9

   =====  ==========  =====================================
   Edge   Net         x (um)
   =====  ==========  =====================================
   North  ``VDD``     897.15, 1,973.73
   North  ``VSS``     358.86, 1,435.44, 2,512.02
   South  ``VDD_SW``  60.00, 180.00, 300.00, 420.00
   South  ``VSS``     240.00, 1,435.44, 2,512.02
   South  ``VDD``     897.15, 1,973.73
   =====  ==========  =====================================

``VDD`` feeds every cell of the always-on domain, lanes 0 and 1 and both
supply pins of each SRAM. ``VDD_SW`` feeds lanes 2 and 3 alone, through
TopMetal1 straps that run north from its taps and stop at the domain
boundary (y 869.40 um), where the ``VDD`` straps over lanes 1 and 0 begin.
``VSS`` is one net in metal across both domains, so the chip must not
separate the grounds. The TopMetal1 straps of ``VDD`` and ``VSS`` also end in
pins at the north and south die edges. The IR figures of section 12 take the
supply at the taps alone.

The supplies carry the power below on the peak workload (all four lanes at
full rate, both digests on), from the sign-off power check of route15 at
the typical corner (``VDD_SW`` is lanes 2 and 3, 3.27 mW each). The activity comes from a simulation without cell delays, so
glitch power is left out.

.. table:: Supply power, route15

   ==================  ===========  ===================  ====================
   Supply              Workload     1.25 x workload      Current at 1.25 x
   ==================  ===========  ===================  ====================
   ``VDD``             43.96 mW     54.95 mW             45.8 mA
   ``VDD_SW``          6.53 mW      8.17 mW              6.8 mA
   ``VSS`` (block)     50.50 mW     63.12 mW             52.6 mA
   ==================  ===========  ===================  ====================

4 Power domains and sequencing
==============================

Every output of lanes 2 and 3 passes an AND clamp in the always-on domain,
which holds it at 0 while the clamp is enabled. The clamp also gates
``tcp_rx2_valid`` and ``tcp_rx3_valid`` into the lanes, and holds
``tcp_rx2_ready`` and ``tcp_rx3_ready`` at 0, so a beat offered while it
acts is never taken. The data, keep and session inputs of lanes 2 and 3
enter the lanes directly. The power manager drives the pins below. They are
synchronous to ``clk``, have no synchronizer and a budget of 3.6 ns.

.. table:: Power manager pins

   =======================  =====  ============================================================
   Pin                      Dir    Behaviour
   =======================  =====  ============================================================
   ``pm_clamp_enable``      in     Sampled on ``clk``, and the clamp follows one edge later
   ``pm_switched_reset``    in     Sampled on ``clk``, and the lane reset follows two edges later
   ``pm_switched_idle``     out    Registered, high when lanes 2 and 3 are both idle
                                   (Guthrie-PDU Interface, section 6), low while the clamp is
                                   enabled
   =======================  =====  ============================================================

The power-down order is the following:

#. The TCP engines stop the streams of ports 2 and 3, and the power manager
   waits for ``pm_switched_idle`` to avoid losing a PDU.
#. ``pm_clamp_enable`` is asserted.
#. ``pm_switched_reset`` is asserted.
#. ``VDD_SW`` is switched off, once the clamp has acted.

The power-up order is the following:

#. ``VDD_SW`` is switched on, with ``pm_clamp_enable`` and
   ``pm_switched_reset`` still asserted.
#. ``pm_switched_reset`` stays asserted for at least 16 cycles of a running
   ``clk`` after ``VDD_SW`` is stable.
#. ``pm_clamp_enable`` is released.
#. ``pm_switched_reset`` is released.

Steps 3 and 4 of the power-up may come in either order. A core reset sets
the clamp and the switched reset until the pins have been sampled, so lanes 2
and 3 leave a core reset clamped and in reset, and a chip that starts with
``VDD_SW`` off needs no other step. Because ``pm_switched_idle`` reads low
while the clamp is enabled, the power manager uses it only before a
power-down. The same three states are readable in the POWER_STATUS register
(Guthrie-PDU Interface, section 4).

5 Power intent
==============

The UPF (``guthrie_pdu.upf``, UPF 2.1) describes both domains at the scope of
``guthrie_pdu``. Its content is listed below.

.. table:: UPF content

   ======================  ================================================================
   Item                    Content
   ======================  ================================================================
   Domains                 ``PD_ALWAYS_ON`` (the block), ``PD_SWITCHED`` (``u_lane2``,
                           ``u_lane3``)
   Supply ports and nets   ``VDD``, ``VDD_SW``, ``VSS``
   Port states             ``VDD`` ON 1.2 V, ``VDD_SW`` ON 1.2 V or OFF, ``VSS`` 0 V
   Power state table       ``ALL_ON`` and ``SWITCHED_OFF``
   Isolation               ``ISO_SWITCHED`` on the outputs of ``PD_SWITCHED``, clamp 0,
                           ``pm_clamp_enable`` high, location parent, on ``VDD`` and
                           ``VSS``, mapped onto the RTL clamps ``u_clamp2``, ``u_clamp3``,
                           ``u_ready_clamp2`` and ``u_ready_clamp3``, no cell inserted
   Domain states           ``RUN`` and ``RESET`` of ``PD_SWITCHED``, from the ``pm_`` pins
   Switch, retention,      None. The board regulator switches ``VDD_SW``, no register is
   level shifters          retained, and both supplies are at 1.2 V
   ======================  ================================================================

The UPF leaves the following to the chip:

* Loading it at the instance of ``guthrie_pdu`` and joining its supply ports
  to the chip's ``VDD``, the board's switched supply and ``VSS``.
* The power manager, in an always-on domain, which drives
  ``pm_clamp_enable`` and ``pm_switched_reset`` in the orders of section 4
  and keeps ``clk`` running while the switched reset is held.
* A power state table that holds the block's two states, with
  ``pm_clamp_enable`` high whenever ``VDD_SW`` is off.
* The inputs of lanes 2 and 3 other than the valids, which the block does
  not isolate.

OpenROAD's ``read_upf`` reads the domains and the isolation strategy. No tool
of the project reads the supply states and the power state table, so the
chip's tools are the first to check them.

6 Clocks, modes and port budgets
================================

The clocks are listed below. Setup uncertainty is 250 ps and hold
uncertainty 50 ps on both, with 5% early and late derates on cells and nets.

.. table:: Clocks

   ========  ======  =========================  ===========  ===========
   Clock     Edge    Modes                      Period       Frequency
   ========  ======  =========================  ===========  ===========
   ``clk``   South   ``func``, ``sw_off``       8.0 ns       125 MHz
   ``pclk``  North   ``func``, ``sw_off``       20.0 ns      50 MHz
   Both      \       ``shift``                  40.0 ns      25 MHz
   ========  ======  =========================  ===========  ===========

``pclk`` is asynchronous to ``clk``. Its only crossing is the APB handshake
through ``sync_cell``, bounded by 8.0 ns in each direction with no hold
check. The modes differ in the case analysis below.

.. table:: Modes

   ==========  ==============================  ==========================================
   Mode        Meaning                         Case analysis
   ==========  ==============================  ==========================================
   ``func``    All lanes up                    ``scan_en`` 0, ``test_mode`` 0
   ``sw_off``  Lanes 2 and 3 unpowered         As ``func``, and the clamp registers held
                                               clamped, so nothing leaving lanes 2 and 3
                                               is timed
   ``shift``   Scan shift                      ``scan_en`` 1, ``test_mode`` 1, ``rst_n``
                                               1, ``presetn`` 1
   ==========  ==============================  ==========================================

Every port has the budget below as its maximum external delay, and 0 ns as
its minimum. Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF.

.. table:: Port budgets

   ==============================================  ========  ======================  =========
   Ports                                           Clock     ``func``, ``sw_off``    ``shift``
   ==============================================  ========  ======================  =========
   ``tcp_rxN_``, ``tcp_r2t_``                      ``clk``   3.2 ns                  10.0 ns
   ``dma_command_``, ``dma_place_``                ``clk``   4.0 ns                  10.0 ns
   ``pm_``                                         ``clk``   3.6 ns                  10.0 ns
   ``apb_``                                        ``pclk``  8.0 ns                  10.0 ns
   ``scan_in``, ``scan_out``, chains 0 to 29       ``clk``   3.2 ns                  10.0 ns
   ``scan_in``, ``scan_out``, chain 30             ``pclk``  8.0 ns                  10.0 ns
   ``rst_n``, ``presetn``                          \         8.0 ns, no hold         held at 1
   ==============================================  ========  ======================  =========

The budgets count from the mean clock arrival at the block's registers, which
the constraints take from the layout. The chip's share of a path to or from
a port is therefore measured from that arrival, listed below with the
widest offset of a port register from it.

.. table:: Clock arrival at the port registers, route15

   ========  ==========  ==========  ==========  ===========================
   Clock     Slow        Typical     Fast        Widest offset (slow, limit)
   ========  ==========  ==========  ==========  ===========================
   ``clk``   2.446 ns    1.572 ns    1.077 ns    0.423 ns (0.5 ns)
   ``pclk``  0.770 ns    0.493 ns    0.334 ns    0.025 ns (0.6 ns)
   ========  ==========  ==========  ==========  ===========================

The widest offset on ``clk`` is the R2T generator's ``tcp_r2t_data``
registers, 0.423 ns before the mean at slow; their gate and the place
FIFO's are aimed at the mean by the flow (Guthrie-PDU Specification,
section 10).

7 Timing model
==============

The Liberty views are the block's timing model at the slow (1.08 V, 125 C),
typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners. The fast corner uses
the kit's fast SRAM views at -55 C, since the kit has none at -40 C. The
model is written in ``func``, and its arcs run from ``clk`` and ``pclk``
through the block's own clock tree, so the chip adds no latency for it.

The chip times ``func`` with the model as it is, and ``sw_off`` with the same
model, since ``sw_off`` differs from ``func`` only by the clamp's constant,
which removes the arcs through the clamps and adds none. The ports of lanes 2
and 3 therefore stay timed in ``sw_off``, which errs on the safe side.
``shift`` is timed from the netlists, the SPEF of both levels and the block's
``shift`` constraints, as the project's own flat timing does (``make sta``).

The model starts from OpenROAD's ``write_timing_model``, which sets the
derates aside in its check arcs, gives each input scalar constraints, gives
each output one clock-to-output arc, from its latest path, for both setup
and hold, and makes no arc depend on the clock's transition at the block's
pin. ``scripts/views/fit_model.py`` then fits it to flat timing of both
levels' netlists and extracted parasitics at the same corner, with the
block's 5% derates, no clock uncertainty and no driver on any port:

* Each input's setup and hold constraints become tables over the input's
  transition (0.02, 0.1, 0.3, 0.6 and 1.0 ns) and the clock's transition at
  the clock pin (0.02, 0.15 and 0.4 ns). Each point is moved so that the
  model gives flat timing's slack for that port and edge; the clock axis is
  fitted at an input transition of 0.1 ns and taken as independent of the
  input's.
* Each output's clock-to-output arc becomes a table over the clock's
  transition and the load, moved to flat timing's latest arrival at the
  constraints' 20 fF load, and a second arc gives its earliest arrival for
  hold. The load axis keeps ``write_timing_model``'s shape, and the output
  transitions are as written.
* OpenSTA keeps one arc per pin pair and condition, and drops an
  unconditional arc where a conditional one applies. The late arc
  therefore holds ``when : "!scan_en"`` and the early arc ``when :
  "!test_mode"``. Both hold in ``func`` and ``sw_off``, where the two pins
  are 0, and in a tool that leaves the pins unknown; in ``shift`` neither
  holds, and ``shift`` is timed flat as above.

The model carries the block's own derates and no driver, so the chip
drives its pins with its own cells and times it with its derates set to
1.0 on the block's instance: for an instance named
``u_pdu``, ``set_timing_derate -early 1.0 -cell_delay [get_cells u_pdu]``
and the same with ``-late``. The chip's clock uncertainty applies as usual.

The check of the model (``make views-check``) times each port group through
the model and flat, at each corner, under the same constraints: once with
the constraints' ``sg13g2_buf_4`` drivers and 20 fF loads, and once with
``sg13g2_buf_1`` drivers on every data input and 0.1 pF on every output.
The fit uses neither condition. The check fails beyond 50 ps, and it fails
when the slow model is compared with the fast corner's flat timing
(``make views-check-selftest``).

8 Resets
========

Each reset acts alone. Their effects are given below, by the domain that
each resets.

.. table:: Resets

   =======================  ==============  =================================================
   Reset                    Domain          Effect
   =======================  ==============  =================================================
   ``rst_n``                Core (``clk``)  Asserted asynchronously, released two ``clk``
                            and all lanes   edges after the pin through ``reset_sync``.
                                            Resets everything in the core domain, the four
                                            lanes included, and then clears the session and
                                            task tables in a sweep of 256 cycles. Also
                                            resets the APB slave's handshake, released
                                            through ``reset_sync`` on ``pclk``
   ``presetn``              APB (``pclk``)  Asserted asynchronously, released through
                                            ``reset_sync`` on ``pclk``. Resets the APB slave
                                            alone, and the core keeps its registers and tables
   ``pm_switched_reset``    Lanes 2 and 3   Synchronous, the lane reset two ``clk`` edges
                            (``VDD_SW``)    after the pin. Partial PDUs and the descriptors
                                            in their FIFOs are lost, and their sequence
                                            numbers restart at 0. Descriptors already taken
                                            and parked commands go on
   =======================  ==============  =================================================

During a core reset ``tcp_rxN_ready``, ``dma_command_valid``,
``dma_place_valid`` and ``tcp_r2t_valid`` are low, and no port accepts a
transfer while the logic behind it is in reset. The outcome of an APB
transfer that meets either reset is given in Guthrie-PDU Specification,
section 8. With ``test_mode`` high every reset, the lane resets and the clamp
come straight from their pins. The four-state reset simulation of the final
netlist (``make sim-reset``) passed on route9 with no control output unknown
over 404 cycles.

9 Scan
======

Every flop is a scan flop. Scan uses the pins below.

.. table:: Test pins

   ==================  =====  =====  ==========================================================
   Pin                 Dir    Width  Use
   ==================  =====  =====  ==========================================================
   ``scan_en``         in     1      Shift enable
   ``test_mode``       in     1      Opens every clock gate, takes every reset from its pin
   ``scan_in``         in     31     Chain inputs
   ``scan_out``        out    31     Chain outputs, the last register of each chain
   ==================  =====  =====  ==========================================================

No chain leaves its power domain or its clock domain. The chains of route9
are listed below.

.. table:: Scan chains, route9

   ========  ============  ========  ================  =====================================
   Chains    Domain        Clock     Flops per chain   Logic
   ========  ============  ========  ================  =====================================
   0 to 7    ``VDD``       ``clk``   212 or 213        Lanes 0 and 1, lane L on 4L to 4L+3
   8 to 15   ``VDD_SW``    ``clk``   212 or 213        Lanes 2 and 3, outputs through clamps
   16 to 29  ``VDD``       ``clk``   587 or 588        Core-clock logic of the top level
   30        ``VDD``       ``pclk``  82                APB slave
   ========  ============  ========  ================  =====================================

Shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` high
and ``rst_n`` and ``presetn`` held high. Chains 8 to 15 need ``VDD_SW`` on
and ``pm_clamp_enable`` low, since their outputs pass the clamps. A
``scan_out`` bit is defined only once a pattern has been shifted in, and
must not be read outside scan. Spare flops are on no chain. The scan
shift simulation of the final netlist (``make sim-scan``) passed on
route23 through all 31 chains, with 8,511 bits compared and none wrong
(route20: 8,531).

10 Views
========

``make views`` writes the hand-off views of each level (``guthrie_pdu`` and
``pdu_lane``) under ``build/views/<level>/``. It reads each level's final
database, GDS, netlist and parasitics from the build folders and never builds
them, so it follows ``make flow``. ``make views-check`` compares each LEF
with the routed layout (every pin's name, layer, edge and shape, every supply
tap, and the blocked layers) and each Liberty model's port slacks with flat
timing at the same corner, within 50 ps. The chip takes the top level's
views, and the lane's netlist, SPEF and models for a flat analysis or a
gate-level simulation.

.. table:: Views

   ===================================  ===========  ==========================================
   File                                 Format       Contents
   ===================================  ===========  ==========================================
   ``<level>.gds``                      GDS          Layout, SRAMs and lanes merged
   ``<level>.lef``                      LEF          Abstract with pins and obstructions
   ``<level>_slow.lib``, ``_typ``,      Liberty      Timing model per corner (section 7)
   ``_fast``
   ``<level>.v``                        Verilog      Final netlist with scan
   ``<level>_power.v``                  Verilog      Final netlist with supply connections
   ``<level>_slow.spef``, ``_typ``,     SPEF         Extracted parasitics per corner
   ``_fast``
   ``<level>_func.sdc``, ``_sw_off``,   SDC          Constraints per mode (section 6),
   ``_shift``                                        ``sw_off`` for the top level alone
   ``guthrie_pdu.upf``                  UPF          Power intent (section 5)
   ===================================  ===========  ==========================================

11 Domain-off simulation
========================

The final netlists of both levels are simulated in Icarus with ``VDD_SW``
off (``make sim-domain-off``, with ``SIM_TOP_DB`` and ``SIM_LANE_DB`` set to
the final databases, as ``make signoff`` does). An unpowered lane is modelled
by forcing every output of lanes 2 and 3, and their reset, unknown. The run
has three phases:

#. The block starts with ``VDD_SW`` off, ``pm_clamp_enable`` and
   ``pm_switched_reset`` asserted and a core reset of 20 cycles. Five
   sessions are opened over APB, and lanes 0 and 1 send 24 and 16 commands.
   Lanes 2 and 3 are each offered a command, which must wait.
#. The power-up order of section 4 follows: ``VDD_SW`` on with the switched
   reset held for 20 cycles, the clamp released, and the switched reset
   released 4 cycles later. Lanes 2 and 3 then send 12 commands each and
   lanes 0 and 1 eight each.
#. Once ``pm_switched_idle`` is high, the power-down order follows, two
   cycles apart, and lanes 0 and 1 send eight commands each with ``VDD_SW``
   off.

The testbench checks every command word against its expected value in lane
order, that lanes 2 and 3 take no beat while off, and on every cycle that no
control output is unknown and no data word is unknown while its valid is
high. At the clamps it checks that all 338 nets leaving them are 0 from the
edge after ``pm_clamp_enable`` rises. These nets are listed from the routed
database, which also shows that each of the 170 outputs of lane 2 and of lane
3 reaches the clamps alone. The results of route9 are listed below.

.. table:: Domain-off simulation, route9

   ==============================================  ==============
   Item                                            Result
   ==============================================  ==============
   Commands, lanes 0 and 1 with lanes 2, 3 off     40
   Commands after power-up, four lanes             42
   Commands after power-down, lanes 0 and 1        16
   Cycles with ``VDD_SW`` off                      1,588
   Wrong command words                             0
   Unknowns at outputs or past the clamps          0
   Verdict                                         DOMAIN PASS
   ==============================================  ==============

12 Static IR drop
=================

The sign-off command measures the static drop of each level at the
workload's own power, with the top fed at its taps alone. Drop scales with
current, so the figures at 1.25 times the power are the measured ones times
1.25, and the drops of the two levels add. The table below gives the worst
drop of each level, their sum (``make sta``) and the limit, all at 1.25 times
the power. The lane's ``VDD`` figure applies to ``VDD_SW`` for lanes 2 and 3.

.. table:: Static IR drop at 1.25 times the workload's power, route15

   ==========  ============  ===============  ========  ==========  ===========
   Rail        ``pdu_lane``  ``guthrie_pdu``  Sum       Sum (mV)    Limit
   ==========  ============  ===============  ========  ==========  ===========
   ``VDD``     0.049%        0.540%           0.589%    7.06        2% (24 mV)
   ``VDD_SW``  0.049%        0.387%           0.436%    5.23        2% (24 mV)
   ``VSS``     0.061%        0.573%           0.634%    7.61        2% (24 mV)
   ==========  ============  ===============  ========  ==========  ===========

At the workload's own power the top measures 0.432%, 0.309% and 0.458%, and
the lane 0.039% on ``VDD`` and 0.049% on ``VSS``, each within its share of
the limit (Guthrie-PDU Specification, section 11).

The maps below are pictures of the same sign-off results, drawn by
``scripts/ir_maps.py``. Each pixel shows the worst drop of the cells in it,
from the voltage that the sign-off command reports at every cell of the top.
Inside each lane the lane's own map is added to the drop at the lane's pins,
and all drops are scaled to 1.25 times the power. SRAMs and keep-outs hold no
cell and are grey, and a square marks the worst point. Adding point by point
gives 6.48 mV (0.540%) on ``VDD``, 5.23 mV (0.436%) on ``VDD_SW`` and
6.87 mV (0.572%) on ``VSS``, at or below the sums of the worst figures
above.

.. figure:: ../runs/ir_VDD.png

   Static drop on ``VDD`` at 1.25 times the workload's power, route15

.. figure:: ../runs/ir_VDD_SW.png

   Static drop on ``VDD_SW`` at 1.25 times the workload's power, route15

.. figure:: ../runs/ir_VSS.png

   Static drop on ``VSS`` at 1.25 times the workload's power, route15

13 Host and firmware
====================

The APB register map and the table words are given in Guthrie-PDU
Interface, section 4. A transfer takes a few ``pclk`` cycles, because it
crosses to the core clock, and ``apb_pready`` stays low until the core has
performed it. The block relies on the host and firmware for the rules below.

.. table:: Host and firmware rules

   ==========================  =================================================================
   Subject                     Rule
   ==========================  =================================================================
   Login keys                  InitialR2T=Yes, ImmediateData=No, MaxOutstandingR2T=1,
                               DataPDUInOrder=Yes and DataSequenceInOrder=Yes
   MaxBurstLength              Negotiated between 16,384 and 262,144 bytes and written to
                               table 4 before the session is enabled
   MaxRecvDataSegmentLength    Declared below 2^20, since a longer data segment sends the
                               lane into resynchronisation
   Session setup               ExpCmdSN and MaxCmdSN are written while the session is disabled,
                               then the control word with ENABLE set. An enabled session is
                               first disabled by a control-word write, which also clears its
                               slot range
   Slot ranges                 Each enabled session gets 2^k parked slots at a base that is a
                               multiple of 2^k, at least as many as its window
                               (MaxCmdSN − ExpCmdSN + 1). Ranges of enabled sessions do not
                               overlap and fit in 512 slots
   MaxCmdSN                    The block never moves it. Firmware writes it as the host frees
                               room for commands
   Receive ring                Keeps the header of every command until its command word has
                               arrived or its session's range has been cleared, since a parked
                               command can wait long. Sequence numbers restart at 0 after a
                               core reset, a lane restart, and for lanes 2 and 3 a switched
                               reset, so the host finds a header by lane, SEQUENCE, session
                               and ITT
   No-task mark                A SCSI write command with the mark is answered with the status
                               TASK SET FULL
   Rejected mark               Any other command with the mark is discarded. Its CmdSN was not
                               consumed, and the initiator's resend is decided as usual
   Placement errors            A placement request with ERROR set changed no task state.
                               Firmware recovers the task or aborts it
   Cause 8                     From functional revision 0x01 (ID register 0x4750_0101), a
                               Data-Out whose F bit does not mark the end of the open R2T
                               fails with CAUSE 8. Firmware handles it as causes 6 and 7, as
                               an initiator protocol error on the task. Firmware that must
                               also run on revision 0x00 reads the ID register's low byte
   Task close                  Aborted tasks and the tasks of a failed connection are closed
                               with a write to table 12
   Resynchronisation           Seen in RESYNC of the lane status register. The TCP engine holds
                               the stream at a PDU boundary until firmware's write of RESTART
                               to the lane control register has completed. Digest enables
                               change only there
   Core reset                  Every session is disabled, every task is free, digests are off
                               and MaxBurstLength is undefined. Firmware sets them up again
   Power-down of lanes 2, 3    PDUs still in the lanes are lost. The connections on those ports
                               are failed connections, and their sessions are reinstated later
   ==========================  =================================================================

14 Limitations and open items
=============================

Route23 (layout revision B with the reset and lane configuration fixes
and the macros' antenna diodes) gives SIGNOFF PASS on the lane and the top
(static IR drop 0.488% on ``VDD``, 0.314% on ``VDD_SW`` and 0.467% on
``VSS`` at the top, summed with the lane's at 1.25 times the power 0.659%,
0.440% and 0.668%), in the runs recorded with ``--record`` and in the runs
with the release bars: the top in ``func``, ``sw_off`` and ``shift`` at
every corner (setup +0.248 ns and hold +0.106 ns at worst), DRC 0, LVS 13
of 13 items, antenna 0, and the lane in both of its modes. The GDS antenna
check, which reads the macros' own cells, finds no gate over the rule on
either level. Every target of the revision is met. No release tag has been
made, so release 1.3 stays the block handed over.

Flat timing of both final netlists misses hold at the fast corner in every
mode by 0.009, 0.006 and 0.004 ns on ``u_lane0``'s input registers for
``tcp_rx0_session[7]``, ``tcp_rx0_session[5]`` and ``tcp_rx0_data[5]``.
The sign-off figures time the lane through its model, whose hold check
arcs carry no derates, and do not show it. Until it is repaired, the chip
must hold these three inputs 0.009 ns longer than the constraints'
minimum input delay.
The items below are limitations that no check covers.

* Route9 (release 1.0) missed hold at the fast corner by 0.008 ns on one
  scan data input and had one LVS short between two nets whose Via1 cuts
  faced each other across 220 nm at one ``sg13g2_nor3_1``, which the kit's
  Magic GDS input reads as one contact. The ECO since aims hold repair 60
  ps higher and routes such nets again; route15 has no such pair, and a
  chip-level LVS with the same rules should see none in this block.
* The top's flow and sign-off time the lanes through the lane's own
  ``write_timing_model`` view, whose check arcs carry no derates and whose
  outputs have one clock-to-output arc. Flat timing of both netlists
  (``make sta``) covers the lane boundary, meets setup at every corner
  and misses hold as given above.
* The fitted models serve ``func`` and ``sw_off``. Their clock-to-output
  arcs are off in ``shift``, which is timed from the netlists, SPEF and
  constraints. The fit takes the input's and the clock's transition as
  independent and keeps the written load tables' slope; the check bounds
  both at its two drive and load conditions (within 0.033 ns on route11).
* The clock arrival at the top's registers spreads over 0.87 ns at the
  slow corner on route23. The session SRAM's read
  registers are hung 0.30 ns ahead of the registers round them; these
  arrivals are inside the block and in its timing model.
* When one session's consecutive commands reach the sequencer out of order,
  the block takes 0.61 commands per cycle instead of 1.0 (first bench, commit
  11c1efa).
* ``scan_out`` is unknown until a pattern has been shifted in.
* The IR figures are static, at the typical corner's power without glitch
  power. Current density is not judged.
* The domain-off simulation models an unpowered lane by unknown outputs, not
  by supply-aware cell models.
* The top's LVS takes the lanes' layout as checked by the lane's own run.
* No tool of the project reads the UPF's supply states and power state
  table (section 5).

15 Spare cells and the revision byte
====================================

Both levels carry spare cells for fixes in the metal layers alone, and the
ID register's functional revision (bits 7:0) is chosen in metal
(Guthrie-PDU Specification, section 15). Each spare group holds two scan
flops, two each of NAND2, NOR2 and an inverter, one each of MUX2, XOR2,
AOI21, OAI21 and ``sg13g2_buf_8``, two ``sg13g2_dlygate4sd3_1``, an
antenna diode, and five tie cells that hold every input. The table below
gives the groups of each level.

.. table:: Spare groups

   ============  ======  ==================================================
   Level         Groups  Places
   ============  ======  ==================================================
   Top           30      Six up each of the arbiter and output columns,
                         six across each of the three streets, none in the
                         ``VDD_SW`` region or an SRAM keep-out
   Lane          3       Spread along the lane, so lanes 2 and 3 have
                         spares in their own domain
   ============  ======  ==================================================

Every spare is named ``spare_gNN_`` followed by its kind and index (for
example ``spare_g07_nand1``), and its tie nets end in ``_net``. Spares are
dont_touch, except the flops, whose clock pins are held by a tie. They are
not on the scan chains and have no activity, and their leakage is in the
power figure. A metal-only fix clears dont_touch on the cells it uses,
moves their inputs from the ties to the fix's nets, destroys and reroutes
each touched net, and writes new views. No cell is added, removed or
moved, so the base layers stay. A fix that needs more than a group's
cells takes them from the nearest groups.

The revision byte comes from eight pairs of tie cells
(``u_registers.revision_bits[N].u_bit.u_high`` and ``u_low``), fixed
beside the read-data gate of their bit. The tie of the bit's value drives
that gate, and the other drives nothing. A fix raises the revision by
moving the gate's input of one or more bits to the other tie of the pair.
``make revision-flip`` does this for bit 1 on a copy of the final database
and simulates the new netlist, which reads 0x4750_0103.
