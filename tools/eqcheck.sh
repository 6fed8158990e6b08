#!/bin/bash
# eqcheck.sh LEVEL BUILD [NETLIST]: prove a level's latest netlist equal to its RTL
set -eo pipefail
level=$1
build=$2
synth=$build/$level/synth

# the newest netlist of the flow, unless it was built from an older synthesis
netlist=$3
if [ -z "$netlist" ]; then
    netlist=$(ls -t $build/$level/pnr/*.v 2>/dev/null | head -1 || true)
    if [ -n "$netlist" ] && [ ! "$netlist" -nt $synth/synth.v ]; then
        echo "eqcheck: $netlist is older than the synthesized netlist, which is checked instead"
        netlist=
    fi
fi
netlist=${netlist:-$synth/synth.v}
[ -s "$netlist" ] || { echo "eqcheck: no netlist $netlist" >&2; exit 1; }
echo "eqcheck: $netlist against the RTL of $level"

# the checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below.
mkdir -p $build/$level/eqcheck
work=$(realpath $build/$level/eqcheck)
rm -rf $work/in
mkdir -p $work/in

# scan outputs are compared by the scan simulation, not here
options=(--top $level --remove-port scan_out)
case $level in
    mastic_hn) options+=(--blackbox hn_slice) ;;
    hn_slice) [ -n "$PT_DEPTH" ] && options+=(-G PT_DEPTH=$PT_DEPTH) ;;
esac
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=($(ls $nldm/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_2* $nldm/fakeram_256x128.lib $nldm/fakeregfile_32x46.lib))
gatesyn ref "${options[@]}" $(printf -- "--lib %s " ${libraries[@]}) --findings $work/in/findings.txt -o $work/in/ref.v $(cat $synth/files.f) \
    > $work/ref.log 2>&1 || { tail -20 $work/ref.log >&2; exit 1; }
python3 tools/drop_port.py $level scan_out < $netlist > $work/in/net.v
cp -r $synth/stages $work/in/stages

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(printf "'%s'\n" ${libraries[@]} | paste -sd,)]"
    echo "mode: replace"
    # RTL that leaves values open (a read past the end of an array, say) lets the netlist choose
    if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " $work/in/findings.txt; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi
    echo "coarse_cells: true"
    echo "hints: ['in/stages']"
    echo "constants: {scan_en: 0}"
    case $level in
        mastic_hn) echo "reset: {rst_n: 0, reg_rst_n: 0}" ;;
        *) echo "reset: {rst_n: 0}" ;;
    esac
    echo "reset_cycles: 8"
    case $level in
        # the register port clock crosses to clk in the bridge, whose synchronizers the crossing check covers
        mastic_hn) echo "clock: ['clk', 'reg_clk']"; echo "control_rule: off" ;;
        *) echo "clock: ['clk']" ;;
    esac
    # tap and filler cells carry no logic
    grep -q "TAPCELL\|FILLER\|DECAP" $work/in/net.v && echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
    echo "threads: 4"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > $work/job.yaml

cd $work
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL ($level, exit $status)" >&2
    exit 1
fi
echo "eqcheck: PASS ($level)"
