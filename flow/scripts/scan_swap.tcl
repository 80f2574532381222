# Scan flop swap: each plain flip-flop becomes its scan twin, with SE on the scan enable

source flow/scripts/open.tcl

set db [ord::get_db]
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan swap: no net on port $scan_enable"
}
set enable_net [$enable_port getNet]

# The scan twins have only QN, as the plain flops do, so function is kept and each chain
# stage inverts. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $name]} {
            set twin [string map [list $plain $scan] $name]
        }
    }
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "scan swap: no master $twin for [$inst getName]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
}

# Every register must be a scan flop now.
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
    if {[$master isSequential]} {
        puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
puts "scan swap: $swapped flip-flops swapped"
if {$plain} {
    error "scan swap: $plain registers left without scan"
}

source flow/scripts/checkpoint.tcl
