# SPEED GRADE
# The 150 MHz grade differs from the specification's functional constraints in the pixel clock's
# period alone.
set ::pixel_period_ns 6.666
source [file join [file dirname [info script]] ccm_func.sdc]
