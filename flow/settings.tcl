# KIT
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set flavors {L R SL}                     ;# LVT first, as synthesized
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# FILES
set netlist build/synth/cdu.v
set sdc_file constraints/func.sdc
set build_dir build/pnr
set top cdu

# FLOORPLAN
# The die is fixed at RTL freeze from the 53% starting utilization.
set die_width 195.534
set die_height 110.430
set target_utilization 0.53              ;# cells, taps and macros over the core, reported
set core_margin 2.16                     ;# one step of both the row and the M4 track grids
set region_density 0.65
set bank_master fakeregfile_128x64
set queue_master fakeregfile_64x64
set pin_channel 14.04                    ;# 260 sites, so that the channel rows keep their taps
set column_min_width 24.0
set macro_halo 1.08                      ;# keep-out ring of every macro
set channel_mouth 3.0                    ;# depth of the soft blockage at each end of a channel
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set signal_layers M2-M7                  ;# M1 is reached through cell pins only
set clock_layers M4-M7
set top_signal_layer M7

# POWER
set supply_pin_layer M9

# PLACEMENT
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}

# SPARES
# Groups of spare cells for metal-only fixes, as doc/plan.rst derives them
set spare_groups 48
set spare_region_least 2                 ;# groups in every region with logic
set spare_reach 36.0                     ;# um from any function cell to a group
set spare_cover_share 0.9                ;# of the reach, for groups placed to cover
set spare_lane_margin 1.0                ;# um kept clear round the lane areas

# REGIONS
# Units of each part of the floorplan, by the instance name of the unit
set south_units {u_rx0* u_rx1* u_tx0 u_tx1 queues*}
set column_units {u_arrival_lane u_pacing_lane u_forward u_merge}
set channel_units {u_banks}
set pacer_units {u_pacer}
set west_units {u_regs u_cfg_*}
set queue_ports {tx0 {^queues\W+[01]\W} tx1 {^queues\W+[23]\W}}
set tap_share 0.0075                     ;# taps and end caps over the core, as measured

# REPAIR
# Options of the hold repair that the tools folder gives, if any
set hold_repair_options {}
if {[file exists tools/hold_repair.tcl]} { source tools/hold_repair.tcl }
