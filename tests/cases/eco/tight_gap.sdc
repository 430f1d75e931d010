# Tighter constraints for a demonstration of the ECO stage, never used by the flow: 135 ps more setup uncertainty
# at the clock pins of the fail link's gap registers, so that the worst paths into them miss by some ps while the
# rest of the layout meets
set_clock_uncertainty -setup 160 [get_pins {u_fmerge.u_gap.*/CLK}]
