# decap ahead of detailed routing
# Cells placed after routing break Metal1 spacing to the wires, so decap goes in here and the
# router works around it. The capacitances are relative, so the target is in decap_8 units:
# 6,000 of them, about 3% of the core.
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD
insert_decap -target_cap 6000 -cells {sg13g2_decap_8 1.0 sg13g2_decap_4 0.5} -net VDD
global_connect
check_placement -verbose
