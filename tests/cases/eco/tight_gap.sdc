# Tighter constraints for a demonstration of the ECO stage, never used by the flow: 145 ps more setup uncertainty
# at the clock pins of the fail link's gap registers, so that the worst paths into them miss by some ps while the
# rest of the layout meets (135 ps more left them 3.5 ps in hand on the layouts of c3cf3c2)
set_clock_uncertainty -setup 170 [get_pins {u_fmerge.u_gap.*/CLK}]
