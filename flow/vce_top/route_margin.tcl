# Slew margin of the repair after global routing
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
