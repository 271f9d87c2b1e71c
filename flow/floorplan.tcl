# ============================================================================
# floorplan.tcl : outline, memories, pins, taps and scan flops
# ============================================================================

source flow/platform.tcl
set build $::env(BUILD_DIR)

read_verilog $build/synth.v
link_design tumut_cmd
read_sdc constraints/tumut_cmd.sdc
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# West-east is 1.6 times north-south, on the row (0.27 um) and site
# (0.054 um) grid, so the die is eight sites wide for every row. The row
# count comes from the first synthesis at 54% utilization.
set rows        528
set site_width  0.054
set row_height  0.27
set die_width   [expr {8 * $rows * $site_width}]
set die_height  [expr {$rows * $row_height}]
set core_inset_x [expr {10 * $site_width}]
set core_inset_y [expr {2 * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset_x $core_inset_y \
                     [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# Four columns in the memory band from x = 25 um, pins facing east (MY):
# the two original banks, then each downsampled-luma bank with its two
# neighbour memories stacked above it. y sits on the M4 pitch (0.048 um) so
# that the macro pins land on tracks.
set band_start   25.0
set column_pitch [expr {16.72 + 6.0}]
set pin_pitch    0.048

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

set orig_y [snap [expr {($die_height - 84.0) / 2}] $pin_pitch]
set stack_gap 2.0
set stack_height [expr {42.0 + 21.6 + 21.6 + 2 * $stack_gap}]
set stack_y [snap [expr {($die_height - $stack_height) / 2}] $pin_pitch]

set placements {}
for {set bank 0} {$bank < 2} {incr bank} {
    set orig_x  [snap [expr {$band_start + $bank * $column_pitch}] $site_width]
    set stack_x [snap [expr {$band_start + (2 + $bank) * $column_pitch}] $site_width]
    set line_y  [snap [expr {$stack_y + 42.0 + $stack_gap}] $pin_pitch]
    set cclm_y  [snap [expr {$line_y + 21.6 + $stack_gap}] $pin_pitch]
    lappend placements u_orig_ram_${bank}     $orig_x  $orig_y
    lappend placements u_dsy_ram_${bank}      $stack_x $stack_y
    lappend placements u_nbr_line_ram_${bank} $stack_x $line_y
    lappend placements u_nbr_cclm_ram_${bank} $stack_x $cclm_y
}

foreach {wrapper x y} $placements {
    set macro [[ord::get_db_block] findInst $wrapper.u_macro]
    if {$macro eq "NULL"} {
        error "memory $wrapper.u_macro not found in the netlist"
    }
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation MY
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Feedthrough: each request bit enters at the south edge and leaves at the
# north edge at the same x, so that stacked copies join pin to pin
set request_bits {}
foreach {name width} {haddr 12 htrans 2 hwrite 1 hsize 3 hwdata 32 hready 1 sel 4} {
    if {$width == 1} {
        lappend request_bits $name
    } else {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend request_bits "$name\[$bit\]"
        }
    }
}

# Pins are one wire wide, centred on a track (M4 and M5: 0.048 um pitch
# from 0.012 um) and drawn inside the die from its edge, or the router
# leaves width and off-grid markers on them
proc on_track {value} {
    expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

set feedthrough_x [on_track 5.0]
set feedthrough_step [expr {5 * 0.048}]
set vertical_pin {0.024 0.3}
foreach bit $request_bits {
    place_pin -pin_name ahb_in_$bit  -layer M5 -location [list $feedthrough_x 0.15] -pin_size $vertical_pin
    place_pin -pin_name ahb_out_$bit -layer M5 -location [list $feedthrough_x [expr {$die_height - 0.15}]] -pin_size $vertical_pin
    set feedthrough_x [expr {$feedthrough_x + $feedthrough_step}]
}

# Clocks: clk enters at the middle of the west edge, hclk near the registers
set horizontal_pin {0.3 0.024}
place_pin -pin_name clk  -layer M4 -location [list 0.15 [on_track [expr {$die_height / 2}]]] -pin_size $horizontal_pin
place_pin -pin_name hclk -layer M4 -location [list 0.15 [on_track 12.0]] -pin_size $horizontal_pin

# West edge groups, south to north: fabric response and resets, scan, jobs
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}
set_io_pin_constraint -region left:2-11   -pin_names [port_names {ahb_rsp_* hresetn}]
set_io_pin_constraint -region left:13-24  -pin_names [port_names {scan_* test_mode rst_n}]
set_io_pin_constraint -region left:26-112 -pin_names [port_names {job_*}]

# East edge: results, centred
set_io_pin_constraint -region right:20-96 -pin_names [port_names {res_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144 -corner_avoidance 2.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_replace.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
