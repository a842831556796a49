source flow/dmma_core/final.tcl
