# PLACE AND ROUTE
# The layout scripts in flow/ run in laypnr, pinned to eight threads.
LAYOUT = laypnr -threads 8 -no_splash -exit

# Settings of the layout tool's own, sourced by the flow scripts when set.
export LAYOUT_SETTINGS = tools/pnr_settings.tcl
