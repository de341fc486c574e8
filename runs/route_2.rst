Route with repair on extracted parasitics
=========================================

This run repeats the first route (``route_1``) with one addition. At the end
of the detailed route stage, in the router's own session,
``flow/route_repair.tcl`` extracts the layout, repairs slew, capacitance,
setup and hold against those parasitics, legalizes, removes the wires of
every net on a new, moved or resized cell, and routes them again. The clock
tree stage ran again because its settings file changed, and it gave the same
database as ``cts_5`` (same checksum). Global routing was again free of
overflow, and the first detailed route again ended with no violations after
768 s.

The repair against the extracted parasitics::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.767 |      -74.3 |       -6.4 |     17 | u_front.u_window.window\[163\]$_DFF_P_/D
    final |       0 |       6 |        0 |      0 |     3 |    +0.0% |    0.122 |      -72.3 |        0.0 |      0 | u_front.u_window.window\[163\]$_DFF_P_/D
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0990] 29 nets rerouted after repair

``repair_design`` could not buffer the 0.232 pF net of ``_74737_``
(``RSZ-0075 makeBufferedNet failed``), and ``repair_timing`` mended the path
by upsizing. The partial reroute went from 395 violations to none. The
antenna check then found 4 nets, a round of repair added 7 diodes, and that
reroute also ended with no violations.

============================ ========= ========= ===========================
figure                       route_1   route_2   note
============================ ========= ========= ===========================
setup WNS, slow (ns)         -0.766    0         worst slack +0.407
setup TNS, slow (ns)         -6.403    0
hold worst, slow (ns)        0.123     0.140
hold worst, fast (ns)        0.029     0.056
global route overflow        0         0
router DRC count             0         0
antenna nets                 0         2         check after the last reroute
standard-cell area (um2)     819,236   819,349   no fill
utilization                  55.9%     55.9%     cells and SRAMs over core
pix_clk latest pin (ns)      2.280     2.280     specification's limit 2.7
route stage time (s)         1,155     1,701     global and detailed route
============================ ========= ========= ===========================

Worst paths at the slow corner in the final database (func mode, extracted):

====================================== ================================ =========
path                                   endpoint                         slack ns
====================================== ================================ =========
class hysteresis loop                  ``u_sharpen.u_classify``         6.297
                                       ``.pixel_class[0]``
gain smoother loop                     ``u_sharpen.u_smooth.gain[23]``  2.471
SRAM read (A_CLK to read register)     ``g_buffer[2].u_sram``           0.633
                                       ``.read_data[29]``
worst of the design                    ``u_front.u_window.window[166]`` 0.407
====================================== ================================ =========

Clock arrival at the slow corner, extracted: pix_clk reaches its registers
between 1.353 and 2.280 ns (mean 1.729), its gates between 0.479 and
1.162 ns and the SRAMs at 1.411 to 1.430 ns. cfg_clk reaches its registers
between 1.210 and 2.001 ns (mean 1.900).

What failed or went unchecked:

* Two nets still break the antenna rule after the last reroute:
  ``net14618`` (to the read gate of ``g_buffer[0]``, Metal3, ratio 431
  against 200) and ``u_front.u_linebuf.g_buffer[0].u_sram.read_pending``
  (Metal2, ratio 280). The hook runs one antenna round after its reroute. It
  should loop until ``check_antennas`` is clean, as the stage's own check does
  before it. That change was not run.
* The SRAMs are clocked with their read registers, not 0.3 ns ahead (A_CLK at
  1.42 ns, ``read_data[29]`` at 1.38 ns early).
* The balance of cfg_clk and pix_clk was compared on the means of all
  registers, not on the exchanging registers alone.
* Timing here is the flow's own extraction. The sign-off timing check was run
  separately (see the table of runs).
* No DRC or LVS deck was run on the GDS.
