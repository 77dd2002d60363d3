# corners beside the slow one: fast for hold, typical for the views
set fast_libs $::env(FAST_LIBS)
set typical_libs $::env(TYPICAL_LIBS)
