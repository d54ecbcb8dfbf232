# Scan: every DFFHQN flop becomes the SDFH flop of the same drive

source flow/lib/common.tcl
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# The kit's scan_replace crashes on asap7, so the flops are swapped here.
# SDFH has no pins that DFFHQN lacks but SE and SI, so D, CLK and QN keep
# their nets, SE goes to scan_en, and SI stays open until the chains are
# stitched by location after placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} continue
    set scan_master [$db findMaster SDFH$drive$suffix]
    if {$scan_master eq "NULL"} {
        error "$name: no SDFH$drive$suffix for $master"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# every flop is a scan flop now
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan: $swapped flops swapped"

save_stage scan
