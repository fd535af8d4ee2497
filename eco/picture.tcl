# Pictures of the ECO: the rerouted nets and the used spares, over the whole die and around
# the ring group

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Nets that the ECO stage touched
set report [open $::env(ECO_REPORT)]
set touched {}
foreach line [split [read $report] \n] {
    if {[regexp {^nets touched: \d+ \((.*)\)} $line -> names]} { set touched [split $names ","] }
}
close $report
if {![llength $touched]} { error "the ECO report lists no touched nets" }
foreach name $touched {
    select -type Net -name [string trim $name] -highlight 0
}
select -type Inst -name spare_ring_ao22_* -highlight 1
select -type Inst -name u_input.mark_err* -highlight 2
select -type Inst -name u_ring.out_data_q?0?* -highlight 2
select -type Inst -name u_ring.out_data_q?1?* -highlight 2

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option [list "Instances/Physical/Fill cell" false]]
save_image -resolution 0.02 -area {50 0 80 25} {*}$options $::env(PICTURE_ZOOM)
set die [ord::get_die_area]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $die {*}$options $::env(PICTURE)
