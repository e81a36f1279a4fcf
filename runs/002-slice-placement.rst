Partition placement and the scan enable
=======================================

The first placement of ``xc_slice`` at 12.86 ns missed setup at the slow
corner by 2.07 ns (TNS -3049.6 ns) on 2,710 endpoints. Every failing path
started at ``scan_en``:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_counter[27].u_counter.count[9]_reg
   8.000    8.000 v input external delay
   ...      load_slew414/X (sky130_fd_sc_hd__buf_16)

The functional constraints left ``scan_en`` free with the 8.0 ns partition
input budget, so a net to about 5,000 scan flops across 1.8 mm was timed at
the functional period. In functional mode ``scan_en`` is 0, and shift mode
times the scan paths at 50 ns. The functional constraints now hold it at 0 by
case analysis.

========== ============ ============ ===========
Run        Setup WNS    Setup TNS    Hold WNS
========== ============ ============ ===========
before     -2.07        -3049.6      +0.70
after      +2.51        0.00         +0.70
========== ============ ============ ===========

Figures are func mode at ss_100C_1v60 (hold at ff_n40C_1v95 was +0.17 ns
before), with ideal clocks and placement parasitics. The worst remaining
paths are rank 9 to ``egress_data`` (+2.51 ns) and ``settings_data`` to the
settings input register (+2.67 ns). Shift mode passed with +27.65 ns of setup
and +0.03 ns of hold at the fast corner. Global routing and the clock tree
were not run.
