# A unit that holds boxes is read with a box for each set of parameters, which
# the checker needs, and gets no cell count, which refuses box instances. The
# rest is the synthesis of synth.tcl.
rename read_rtl read_rtl_as_written
proc read_rtl {args} {
  read_rtl_as_written -boxes_by_parameters {*}$args
}
proc write_cell_counts {args} {}

source [file join [file dirname [info script]] synth.tcl]
