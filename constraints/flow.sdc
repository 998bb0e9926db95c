# ----------------------------------------------------------------------------
# flow.sdc    Constraints for timing repair in the layout flow, times in ps
# ----------------------------------------------------------------------------
# The functional constraints with scan_en free, so that the repair after the
# clock tree also sees the scan paths into each flop's SI pin and pads their
# hold. The shift constraints time the same paths with scan_clk at the root of
# both trees; their hold within a tree is that of the functional clock.
# Sign-off reads func.sdc and shift.sdc, not this file.

source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
