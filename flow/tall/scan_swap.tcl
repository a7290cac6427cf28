# ==========================================================================
# scan_swap.tcl : the block's script with the tile's geometry
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] .. scripts scan_swap.tcl]
