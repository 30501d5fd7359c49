Power, run 13, the release run of release 1.5
=============================================

Lines of sign-off's power check and of ``make power-breakdown`` on the
release layout of run 13, at the slow corner, with sign-off's activity of the
full-rate workload (``test=workload``, 196,213 to 780,985 ns) and the shift
simulation's activity of random-pattern shift. Run 12 is the release run of
release 1.4.

Sign-off
--------

======================  ==========  ==========
Figure (mW)             Run 12      Run 13
======================  ==========  ==========
power_mw                79.430      56.681
pad_power_mw            39.617      39.617
core_power_mw           39.813      17.065
clock_power_mw          16.268      8.808
sequential_power_mw     20.565      5.568
combinational_power_mw  2.414       2.122
macro_power_mw          0.566       0.566
======================  ==========  ==========

Breakdown, full line rate
-------------------------

::

  activity on 263566 of 263566 pins (100.00%)
  core power 14.844 mW, pad power 39.617 mW, total 54.461 mW
  total less the flops 51.074 mW against the expected 51.113 mW (the sign-off report of run 13): -0.08%, limit 0.5%, pass; flops 3.387 mW here, 5.568 mW in sign-off's report, not compared
  
  power by unit and class (mW)
  unit         clock net   flop clk  flop data      logic       SRAM       pads      other      total
  rx_port          3.077      0.976      0.862      0.576      0.000      0.000      0.000      5.491
  tx_port          2.858      0.537      0.374      0.957      0.000      0.000      0.000      4.726
  cell_buffer      0.481      0.089      0.066      0.398      0.548      0.000      0.000      1.582
  fwd_lookup       0.636      0.164      0.025      0.024      0.015      0.000      0.000      0.865
  regs             0.790      0.012      0.026      0.022      0.000      0.000      0.000      0.849
  gcl_reader       0.249      0.024      0.020      0.109      0.003      0.000      0.000      0.404
  tod              0.245      0.088      0.029      0.020      0.000      0.000      0.000      0.382
  spi_slave        0.137      0.042      0.001      0.000      0.000      0.000      0.000      0.180
  test_clock       0.155      0.014      0.006      0.003      0.000      0.000      0.000      0.179
  rmii_div         0.046      0.007      0.015      0.000      0.000      0.000      0.000      0.069
  mdio_master      0.045      0.003      0.001      0.000      0.000      0.000      0.000      0.049
  reset_sync       0.007      0.004      0.000      0.000      0.000      0.000      0.000      0.011
  core             0.008      0.002      0.000      0.000      0.000      0.000      0.000      0.010
  pads             0.000      0.000      0.000      0.000      0.000     39.617      0.000     39.617
  unloaded         0.047      0.000      0.000      0.000      0.000      0.000      0.000      0.047
  physical         0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.000
  total            8.782      1.963      1.424      2.110      0.566     39.617      0.000     54.461
  

Breakdown, random-pattern shift
-------------------------------

::

  activity on 261312 of 263566 pins (99.14%)
  core power 35.168 mW, pad power 20.862 mW, total 56.030 mW
  total 56.030 mW, not compared, since no expected total was given
  
  power by unit and class (mW)
  unit         clock net   flop clk  flop data      logic       SRAM       pads      other      total
  rx_port          2.588      1.337      2.682      0.779      0.000      0.000      0.000      7.385
  tx_port          3.585      2.080      4.516      2.596      0.000      0.000      0.000     12.778
  regs             2.619      1.217      2.744      0.625      0.000      0.000      0.000      7.204
  cell_buffer      0.375      0.165      0.356      1.372      0.190      0.000      0.000      2.457
  fwd_lookup       0.617      0.370      0.886      0.521      0.013      0.000      0.000      2.407
  gcl_reader       0.509      0.243      0.543      0.413      0.027      0.000      0.000      1.735
  spi_slave        0.146      0.084      0.169      0.030      0.000      0.000      0.000      0.429
  tod              0.124      0.050      0.089      0.054      0.000      0.000      0.000      0.317
  mdio_master      0.069      0.041      0.085      0.024      0.000      0.000      0.000      0.220
  test_clock       0.151      0.017      0.006      0.005      0.000      0.000      0.000      0.179
  rmii_div         0.012      0.002      0.003      0.002      0.000      0.000      0.000      0.019
  core             0.003      0.001      0.001      0.000      0.000      0.000      0.000      0.005
  reset_sync       0.003      0.001      0.001      0.000      0.000      0.000      0.000      0.005
  pads             0.000      0.000      0.000      0.009      0.000     20.862      0.000     20.871
  unloaded         0.018      0.000      0.000      0.000      0.000      0.000      0.000      0.018
  physical         0.000      0.000      0.000      0.000      0.000      0.000      0.000      0.000
  total           10.817      5.609     12.082      6.431      0.230     20.862      0.000     56.030
