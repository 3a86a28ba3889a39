# LAYOUT TOOL SETTINGS
# Repair buffers only for slew, capacitance, fanout and timing. The tool's
# crosstalk cures answer no limit of this block and flood the channels.
set_signoff_parts -noise_cures 0

# ECO ROUTING
# An ECO route cures antenna violations with metal bridges alone. By default
# the router also hangs new gates on a long net, which a frozen placement
# does not allow.
set eco_route_options {-bridge_antennas}
