yosys -import

set top $::env(TOP)
set output $::env(OUTPUT)
set sources [split [string trim $::env(SOURCES)]]
set cells [file join [exec yosys-config --datdir] ecp5]

# the images differ only in their top-level parameters
set parameters {}
foreach parameter {GOLDEN FIELD_UPGRADE} {
  if {[info exists ::env($parameter)]} {
    lappend parameters -G $parameter=$::env($parameter)
  }
}

read_verilog -lib $cells/cells_io.vh
read_slang --top $top {*}$parameters --empty-blackboxes -v $cells/cells_bb.v {*}$sources
hierarchy -check -top $top

synth_ecp5 -top $top

# out of context the I/O cells have no pads, so their pins become ports of the unit
if {[info exists ::env(EXPOSE_IO)]} {
  foreach type {DELAYF IDDRX2F ODDRX2F ODDRX1F IDDRX1F ECLKSYNCB CLKDIVF DCCA USRMCLK BB} {
    expose -evert $top/t:$type
  }
  hierarchy -top $top
  # with no pads the output registers cannot go into the I/O cells
  setattr -unset syn_useioff t:TRELLIS_FF
}

write_json $output
tee -o [file rootname $output].stat stat
