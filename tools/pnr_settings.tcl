# LAYOUT TOOL SETTINGS
# Repair buffers only for slew, capacitance, fanout and timing. The tool's
# crosstalk cures answer no limit of this block and flood the channels.
set_signoff_parts -noise_cures 0
