# Bad case of the delivered-SDC check (mk/handoff_sdc.mk): every -min input
# delay 5 ps later, as if the resolved clock arrival had been changed by hand
/^set_input_delay / && / -min / { $2 = sprintf("%.4f", $2 + 5) }
{ print }
