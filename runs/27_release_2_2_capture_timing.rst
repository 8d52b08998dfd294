..
   -----------------------------------------------------------------------------
   27_release_2_2_capture_timing.rst    Capture timing of the released layouts
   -----------------------------------------------------------------------------

=========================================
Run 27: Release 2.2 Capture Timing
=========================================

1. Run
======

Release 2.2 adds the scan capture mode to the constraints and to every
sign-off configuration (Koloa-THP Specification, section 9). Before any
change, capture was timed on the final layouts of release 2.0 (final DEF
MD5 6da5d5f4..., judged as koloa_thp at 140 MHz and as koloa_thp_160) and
release 2.1 (koloa_thp_sq, MD5 cfed14f6...), with sign-off's timing checks
alone, each configuration in an output folder of its own:

.. code-block:: text

   signoff run signoff/koloa_thp.toml     --only timing --out build/capture/koloa_thp
   signoff run signoff/koloa_thp_160.toml --only timing --out build/capture/koloa_thp_160
   signoff run signoff/koloa_thp_sq.toml  --only timing --out build/capture/koloa_thp_sq

The endpoints were then sorted into the project's path groups by make
grade-paths with capture runs, on the parasitics of the same sign-off runs.
Each run took 188 to 191 s.

2. Result
=========

Capture passed every timing item in all three configurations, so neither
layout changes in release 2.2. The figures of the capture mode are given in
the table below.

=============  ========  ========  ========  ========  ========
Configuration  Setup     Setup     Hold      Hold      Hold
               slow ns   typ ns    slow ns   typ ns    fast ns
=============  ========  ========  ========  ========  ========
koloa_thp      +5.364    +6.057    +0.111    +0.064    +0.030
koloa_thp_160  +4.471    +5.165    +0.111    +0.064    +0.030
koloa_thp_sq   +5.260    +6.015    +0.129    +0.089    +0.055
=============  ========  ========  ========  ========  ========

The worst capture slack of each path group, in ns, is given in the table
below for release 2.0 at 140 MHz and for release 2.1. Each endpoint counts
in the group of its worst path at that corner, and none of the 14,834 setup
and 14,793 hold endpoints is below 0. At 160 MHz every group of release
2.0 is the same but for the report crossings, bounded at 6.25 ns: +4.471
and +5.132 ns at the slow corner. A dash marks a group with no endpoint at
that check: the report crossings have no hold check in capture, and the
reset paths start at the ports in test mode, so they count under "other
inputs".

====================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
                                      koloa_thp (release 2.0)                 koloa_thp_sq (release 2.1)
                                      --------------------------------------  --------------------------------------
                                      Setup           Hold                    Setup           Hold
Path group                            slow    typ     slow    typ     fast    slow    typ     slow    typ     fast
====================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
ifft_ready input                      25.355  26.243  0.368   0.211   0.112   25.202  26.171  0.314   0.178   0.106
AXI inputs                            26.445  26.867  0.374   0.208   0.122   26.274  26.757  0.367   0.207   0.124
AXI outputs                           26.872  27.144  0.461   0.273   0.163   26.672  27.031  0.489   0.282   0.166
other inputs                          22.795  24.692  0.282   0.153   0.080   21.788  24.100  0.300   0.152   0.073
other outputs                         25.977  26.603  0.488   0.278   0.155   25.761  26.456  0.495   0.295   0.175
crossing axi_clk to core_clk          35.005  36.818  0.818   0.347   0.112   34.178  36.298  0.851   0.379   0.138
crossing core_clk to axi_clk          36.734  37.687  0.695   0.356   0.162   36.507  37.534  0.618   0.321   0.126
crossing rpt_clk to core_clk          5.364   6.057   -       -       -       5.260   6.015   -       -       -
crossing core_clk to rpt_clk          6.024   6.492   -       -       -       5.900   6.418   -       -       -
reset recovery and removal            -       -       -       -       -       -       -       -       -       -
scan data and enable pins             37.210  38.183  0.257   0.134   0.061   35.996  37.465  0.242   0.138   0.068
SRAM reads                            34.034  36.396  -       -       -       33.715  36.204  -       -       -
SRAM address and write data           37.060  38.091  0.111   0.064   0.030   36.659  37.882  0.129   0.089   0.055
engine division and partial products  34.167  36.335  0.622   0.375   0.230   33.796  36.065  0.641   0.381   0.229
engine CORDIC                         34.161  36.282  0.313   0.171   0.090   33.761  35.997  0.330   0.191   0.108
engine other                          34.307  36.433  0.441   0.228   0.121   33.785  36.136  0.336   0.195   0.092
cancellation recurrence               34.225  36.329  0.588   0.348   0.206   33.806  36.098  0.556   0.328   0.193
CMAC ring                             34.126  36.264  0.501   0.294   0.174   33.825  36.074  0.369   0.221   0.114
AXI domain                            37.096  38.543  0.520   0.302   0.185   37.706  38.430  0.527   0.309   0.187
report domain                         35.348  37.001  0.488   0.284   0.172   35.831  37.315  0.477   0.279   0.167
other core registers                  34.714  36.604  0.419   0.235   0.126   34.085  36.201  0.335   0.200   0.112
all                                   5.364   6.057   0.111   0.064   0.030   5.260   6.015   0.129   0.089   0.055
====================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The worst setup path of every configuration is a report crossing from a FIFO
slot to the read register, held to one core period by its set_max_delay:

.. code-block:: text

   Startpoint: u_rpt_fifo.slot_q[1][22]$_DFFE_PP_ (clocked by rpt_clk)
   Endpoint: u_rpt_fifo.out_data_q[22]$_DFFE_PP_ (clocked by core_clk)
                                           1.4472   data arrival time
                                 7.1420    7.1420   max_delay
                                -0.3313    6.8107   library setup time
                                           5.3635   slack (MET)

Every register path inside a clock, and between core_clk and axi_clk, has
more than 33 ns of setup slack at the 40 ns tester period. Hold binds at the
fast corner on the write data of the rotation SRAMs (release 2.0,
u_rot1a.data_q[13] to A_DIN[13], +0.030 ns) and of the feedback SRAMs
(release 2.1, u_fbb, +0.055 ns), exactly as in func. At the fast corner
13,975 of the 14,790 hold endpoints of release 2.0 have the same slack in
capture as in func. The other 815 are removal checks that start at the
reset ports in test mode (worst +0.195 ns), and the first stages of the
reset synchronizers, which only the test modes time for hold (worst
+0.111 ns).

The clock latency, the mean arrival at the register clock pins, is given in
the table below. It equals that of func and shift at every corner.

===========  =======  ========  ========  ========
Layout       Corner   core_clk  axi_clk   rpt_clk
===========  =======  ========  ========  ========
release 2.0  slow     1.696     1.673     0.478
release 2.0  typical  1.080     1.043     0.304
release 2.0  fast     0.737     0.710     0.207
release 2.1  slow     1.702     1.691     0.504
release 2.1  typical  1.079     1.045     0.318
release 2.1  fast     0.729     0.699     0.215
===========  =======  ========  ========  ========

The report tree reaches its registers 1.2 ns ahead of the core tree at the
slow corner. Under one common capture pulse every path from rpt_clk into
core_clk would lose that much hold, which is why rpt_clk is pulsed in a
capture procedure of its own and the report crossings keep their bound and
false hold in capture. A fan-in trace of the 14 synchronizer first stages
and of the 27 read-register inputs found only start points in the other
clock, so the capture mode brings no exception inside one clock.

3. Sign-Off Record
==================

The capture mode adds timed endpoints and exception coverage, which the
record check compares with runs/signoff.csv. Whole sign-off runs with
--record of each configuration on the same layouts ended SIGNOFF PASS and
changed three figures of each, as the table below gives. Every other
recorded figure, power and slack among them, is unchanged.

==================  ===========  ==========
Figure              Before 2.2   With capture
==================  ===========  ==========
timed_endpoints     29,614       44,421
exceptions          10           12
excepted_endpoints  170          252
==================  ===========  ==========

4. Not Checked
==============

scan_en is held by case analysis in every mode, so its paths to the 6,684
SCE pins of the flops and clock gates are timed in none of them. One session
with the capture constraints without that case analysis, on release 2.0
alone and outside sign-off, gave +24.509 ns of setup at the slow corner and
+0.144 ns of hold at the fast corner against the 12.0 ns port budget. Static
timing cannot show that rpt_clk is never pulsed with the other clocks. That
rests on the test protocol, which the STIL views and the gate-level pattern
check carry (run record Release 2.2 Scan Test). Capture hold was compared
with func endpoint by endpoint at the fast corner only, and setup at the fast
corner was not sorted into path groups (+6.455, +5.563 and +6.433 ns).
