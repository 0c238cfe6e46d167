.. ===========================================================================
.. r04_signoff_repairs.rst  Repairs that sign-off runs called for
.. ===========================================================================

R04 Repairs called for by sign-off
##################################

Sign-off's timing groups on L10 found a removal miss of -0.79 ns in shift
mode, from sample_rst_n to the second stage of the sample reset
synchronizer. The flow had repaired func mode only. From the clock tree on,
every stage now times and repairs both modes at both corners.

On L11 the electrical check failed on scan_en (0.98 to 4.8 ns of slew at the
root clock gates' SCE pins). Nets held constant by case analysis get no slew
from the timer, so repair had left them. Design repair now runs a second pass
with the case analysis lifted and holds the cells that it adds, and the
final stage reports limits with the case analysis lifted. Ports without a
buffer (19, then 5, then 2) were closed by buffering every port with the
kit's buf_4 and holding it.

L12, without scan, passed sign-off's slack and electrical checks (setup
+0.630 ns, hold +0.087 ns).
