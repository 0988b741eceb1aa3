# run in openroad with QT_QPA_PLATFORM=offscreen: DEF, LEFS (blocks' abstracts) and PNG in the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef [split [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(DEF)

# blocks, cells and the grid, without the routing tracks
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true

# cells of the worst path of a timing report, alone among the blocks, with every wire left out
set options {}
if {[info exists ::env(PATH_REPORT)] && $::env(PATH_REPORT) ne ""} {
    set source [open $::env(PATH_REPORT)]
    set report [read $source]
    close $source
    set path_text ""
    set worst ""
    foreach chunk [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
        if {[regexp {(-?[0-9.]+)\s+slack} $chunk -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set path_text $chunk
        }
    }
    set block [ord::get_db_block]
    set path_cells {}
    foreach {match inst_name} [regexp -all -inline {\s(\S+)/[A-Za-z0-9_]+ \((?!net)[A-Za-z0-9_]+\)} $path_text] {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        if {$inst ne "NULL"} {
            dict set path_cells [$inst getName] 1
        }
    }
    if {[dict size $path_cells] == 0} {
        error "picture: no cell of the worst path in $::env(PATH_REPORT)"
    }
    foreach inst [$block getInsts] {
        if {![dict exists $path_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "picture: [dict size $path_cells] cells of the worst path, slack $worst"
    set options [list -display_option {Layers/* false}]
}
# cells named in a file, highlighted over a region given in um, as left bottom right top
# Highlighting needs the router's graphical mode, which runs offscreen as well.
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
    set source [open $::env(HIGHLIGHT)]
    set names [split [string trim [read $source]] \n]
    close $source
    if {[llength $names] == 0} {
        error "picture: no cell named in $::env(HIGHLIGHT)"
    }
    foreach name $names {
        select -type Inst -name $name -highlight 0
    }
    lappend options -display_option {Layers/* false}
    puts "picture: [llength $names] cells highlighted"
}
if {[info exists ::env(HIGHLIGHT_NETS)] && $::env(HIGHLIGHT_NETS) ne ""} {
    set source [open $::env(HIGHLIGHT_NETS)]
    set names [split [string trim [read $source]] \n]
    close $source
    foreach name $names {
        select -type Net -name $name -highlight 1
    }
    puts "picture: [llength $names] nets highlighted"
}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    lappend options -area $::env(AREA)
}
save_image -width 1600 {*}$options $::env(PNG)
exit
