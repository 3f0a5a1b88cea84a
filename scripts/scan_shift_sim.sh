#!/usr/bin/env bash
# usage: scripts/scan_shift_sim.sh [netlist.v | database.odb]
set -euo pipefail

cd "$(dirname "$0")/.."
input=${1:-build/rqpg/final.odb}
work_dir=${SCAN_DIR:-build/checks/scan_shift}
time_limit=${SCAN_TIMEOUT:-1200}
platform_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${SCAN_THREADS:-2}

fail() {
    echo "scan_shift_sim: FAIL $*"
    exit 1
}

for tool in openroad yosys iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$input" ] || fail "$input is missing"
for source in tb/macros/*.sv tests/cases/clock_gates.sv tests/cases/scan_shift_tb.sv; do
    [ -f "$source" ] || fail "$source missing"
done

rm -rf "$work_dir"
mkdir -p "$work_dir"
start=$(date +%s)

# netlist
# Physical cells have no function and are left out of a netlist written from a database.
case "$input" in
    *.odb)
        netlist=$work_dir/netlist.v
        cat > "$work_dir/write_netlist.tcl" <<EOF
read_db $input
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
EOF
        timeout "$time_limit" openroad -no_init -exit -threads "$threads" "$work_dir/write_netlist.tcl" \
            > "$work_dir/write_netlist.log" 2>&1 || fail "no netlist from $input, log $work_dir/write_netlist.log"
        ;;
    *.v)
        netlist=$input
        ;;
    *)
        fail "$input is neither a netlist (.v) nor a database (.odb)"
        ;;
esac

# chains
# Each chain is traced from scan_in through SI pins, buffers and inverters to its scan_out port. Every SDFH
# inverts, and so does every inverter on the way. A chain must reach exactly one successor at each step.
cat > "$work_dir/trace_chains.tcl" <<'EOF'
set platform_dir $::env(PLATFORM_DIR)
set work_dir $::env(WORK_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
suppress_message ORD 2011
read_verilog $::env(NETLIST)
link_design rqpg
set block [ord::get_db_block]

proc fail {message} {
    puts "trace: $message"
    exit 1
}

# successors of a net as {kind object inversions}
proc successors {start} {
    set found {}
    set pending [list [list $start 0]]
    set visited [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp {^(BUF|HB)} $master_name]} {
                lappend pending [list [[$inst findITerm Y] getNet] $parity]
            } elseif {[regexp {^INV} $master_name]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
            }
        }
    }
    return $found
}

set scan_flops 0
set physical_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^SDF} [$master getName]]} {
        incr scan_flops
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        dict set physical_masters [$master getName] 1
    }
}
set models [open $work_dir/physical_cells.v w]
foreach name [dict keys $physical_masters] {
    puts $models "module $name ();\nendmodule\n"
}
close $models

set chains [open $work_dir/chains.txt w]
set order [open $work_dir/chain_order.txt w]
set chained [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set last "scan_in\[$chain\]"
    while {1} {
        set next [successors $net]
        if {[llength $next] != 1} {
            fail "chain $chain breaks after $last: [llength $next] successors"
        }
        lassign [lindex $next 0] kind object parity
        incr inversions $parity
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at $object"
            }
            break
        }
        set name [$object getName]
        if {[dict exists $chained $name]} {
            fail "chain $chain reaches $name a second time"
        }
        dict set chained $name $chain
        incr length
        incr inversions
        puts $order "$chain $length $name"
        set net [[$object findITerm QN] getNet]
        set last $name
    }
    puts $chains "$chain $length $inversions"
    puts "chain $chain: $length flops, $inversions inversions"
}
close $chains
close $order
if {$chain == 0} {
    fail "no scan_in port"
}
if {[dict size $chained] != $scan_flops} {
    fail "[dict size $chained] of $scan_flops scan flops are on a chain"
}
puts "traced $chain chains, $scan_flops scan flops"
EOF
PLATFORM_DIR=$platform_dir WORK_DIR=$work_dir NETLIST=$netlist \
    timeout "$time_limit" openroad -no_init -exit -threads "$threads" "$work_dir/trace_chains.tcl" \
    > "$work_dir/trace.log" 2>&1 || { grep -E '^trace:|Error|ERROR' "$work_dir/trace.log" | head -5; fail "chains not traced, log $work_dir/trace.log"; }
grep -E '^traced' "$work_dir/trace.log"

# cell models from Liberty
# Yosys leaves out the clock gate, whose function is a state table, so its model comes from tests/cases.
liberty_dir=$platform_dir/lib/NLDM
read_commands=""
for flavour in LVT SLVT RVT; do
    for library in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
            OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib; do
        [ -f "$liberty_dir/asap7sc7p5t_$library" ] || fail "$liberty_dir/asap7sc7p5t_$library missing"
        read_commands+="read_liberty -ignore_miss_func $liberty_dir/asap7sc7p5t_$library; "
    done
done
yosys -q -l "$work_dir/cells.log" -p "$read_commands write_verilog -noattr $work_dir/cells.v" > /dev/null 2>&1 ||
    fail "no cell models, log $work_dir/cells.log"
! grep -q '^module ICG' "$work_dir/cells.v" || fail "Liberty gave a clock gate model that would clash with the own one"

# compile and shift
iverilog -g2012 -o "$work_dir/scan_shift.vvp" -s scan_shift_tb "$work_dir/cells.v" "$work_dir/physical_cells.v" \
    "$netlist" tb/macros/*.sv tests/cases/clock_gates.sv tests/cases/scan_shift_tb.sv \
    > "$work_dir/compile.log" 2>&1 || { tail -5 "$work_dir/compile.log"; fail "iverilog stopped, log $work_dir/compile.log"; }
if grep -i "sorry" "$work_dir/compile.log" | head -5 | grep .; then
    fail "iverilog cannot simulate a construct, log $work_dir/compile.log"
fi
status=0
timeout "$time_limit" vvp -n "$work_dir/scan_shift.vvp" "+chains=$work_dir/chains.txt" > "$work_dir/sim.log" 2>&1 || status=$?
grep -E '^(chain|SCAN FAIL)' "$work_dir/sim.log" | head -40 || true
[ "$status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$status" -eq 0 ] || fail "vvp exit $status, log $work_dir/sim.log"
! grep -q '^SCAN FAIL' "$work_dir/sim.log" || fail "shift mismatch, log $work_dir/sim.log"
result=$(grep -E '^SCAN PASS ' "$work_dir/sim.log" || true)
[ -n "$result" ] || fail "no pass line, log $work_dir/sim.log"
echo "scan_shift_sim: PASS, ${result#SCAN PASS } in $(( $(date +%s) - start )) s"
