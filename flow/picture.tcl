# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SRAM_VIEW_DIR)/*.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Rows and met1 rails are left out, or they would cover the cells.
set block [ord::get_db_block]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met1"} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
set resolution 2.5
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
# On a routed design the signal wires hide the cells, so only the supply grid is drawn.
set options {}
if {[info exists ::env(HIDE_SIGNALS)]} {
  set options {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
