# PLACE AND ROUTE
# The layout scripts in flow/ run in laypnr, pinned to eight threads.
LAYOUT = laypnr -threads 8 -no_splash -exit
