#!/bin/bash
# usage: tests/flow/flow_results_bad.sh, from the project's root
# Each case gives scripts/flow_results.py a made-up set of the flow's reports,
# around the reset routes and the figure of the row flow_setup_slack in
# tb/pending, and checks its verdict.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

row=$(grep '^flow_setup_slack ' tb/pending)
floor=$(sed -E 's/^flow_setup_slack +(-[0-9.]+) ns .*/\1/' <<< "$row")
[[ $floor =~ ^-[0-9]+\.[0-9]+$ ]] || { echo "FAIL no figure in the row flow_setup_slack: $row"; exit 1; }
worse=$(python3 -c "print(f'{$floor - 0.1:.4f}')")
reset_end='u_msg_stat_mirror.dst_link.monitor.first$_DFF_PP1_/SET_B'
other_end='u_smp_cfg_mirror.dst_link.monitor.first$_DFF_PP1_/SET_B'

reports=$work/build/reports/sky130hd/dwo/t
logs=$work/build/logs/sky130hd/dwo/t

# clean routing, and the setup and hold sections given as arguments
fresh() {
    rm -rf "$work/build"
    mkdir -p "$reports" "$logs"
    echo '{"detailedroute__route__drc_errors": 0}' > "$logs/5_2_route.json"
    : > "$reports/5_route_drc.rpt"
    printf 'unconstrained endpoints: 0\nunread inputs: 0\nunrouted nets: 0\n' > "$reports/6_checks.rpt"
    cp tb/pending "$work/pending"
}

# slack report and metrics from "SLACK START END" entries; an empty hold list
# unless HOLD names entries
slack() {
    local setup_wns=$1 hold_wns=$2
    shift 2
    local setup=() hold=() entry
    for entry in "$@"; do
        case $entry in
            hold:*) hold+=("${entry#hold:}") ;;
            *) setup+=("$entry") ;;
        esac
    done
    {
        echo "setup endpoints below zero: ${#setup[@]}"
        for entry in "${setup[@]}"; do echo "  $entry"; done
        echo "hold endpoints below zero: ${#hold[@]}"
        for entry in "${hold[@]}"; do echo "  $entry"; done
    } > "$reports/6_slack.rpt"
    printf '{"finish__timing__setup__ws": %s, "finish__timing__setup__tns": %s, "finish__timing__hold__ws": %s, "finish__timing__hold__tns": 0.0}\n' \
        "$setup_wns" "$setup_wns" "$hold_wns" > "$logs/6_report.json"
}

passed=0
failed=0
expect() {
    local name=$1 pattern=$2 output status
    output=$(python3 scripts/flow_results.py "$work/build" --variant t --pending "$work/pending" 2>&1)
    status=$?
    if [[ $pattern == PASS* ]]; then
        [ $status -eq 0 ] && grep -q -- "$pattern" <<< "$output"
    else
        [ $status -ne 0 ] && grep -q -- "$pattern" <<< "$output"
    fi
    if [ $? -eq 0 ]; then
        echo "PASS $name: exit $status, $(tail -1 <<< "$output")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, $(tail -1 <<< "$output")"
        failed=$((failed + 1))
    fi
}

fresh
slack "$floor" 0.05 "$floor rst_msg_n $reset_end" "-0.0100 presetn $other_end"
expect reset_routes_at_row "PASS flow results"

fresh
slack -2.5 0.05 "$floor rst_msg_n $reset_end" "-2.5000 u_lane.count_reg/CLK u_lane.total_reg/D"
expect other_path_2_5ns "doesn't cover, worst -2.5000 ns at u_lane.total_reg/D"

fresh
slack "$worse" 0.05 "$worse rst_msg_n $reset_end"
expect reset_routes_0_1ns_worse "below the row's $(printf %.3f "$floor") ns"

fresh
slack -0.05 0.05 "-0.0500 test_mode $reset_end"
expect monitor_from_other_port "doesn't cover, worst -0.0500 ns at $reset_end from test_mode"

fresh
slack "$floor" -0.02 "$floor rst_msg_n $reset_end" "hold:-0.0200 u_lane.count_reg/CLK u_lane.total_reg/D"
expect hold_without_row "routed hold: 1 endpoints below zero"

fresh
slack "$floor" 0.05 "$floor rst_msg_n $reset_end"
rm "$reports/6_slack.rpt"
expect slack_report_missing "6_slack.rpt is missing"

fresh
slack "$floor" 0.05 "$floor rst_msg_n $reset_end"
sed -i 's/^  \(-[0-9.]*\) /  \1ns /' "$reports/6_slack.rpt"
expect garbled_endpoint "unexpected line"

fresh
slack "$floor" 0.05 "$floor rst_msg_n $reset_end"
sed -i '/^hold/d' "$reports/6_slack.rpt"
expect hold_section_missing "no 'hold' section"

fresh
slack "$floor" 0.05 "$floor rst_msg_n $reset_end"
sed -i 's/^setup endpoints below zero: 1/setup endpoints below zero: 2/' "$reports/6_slack.rpt"
expect count_disagrees "disagrees with its list"

fresh
slack -2.5 0.05 "$floor rst_msg_n $reset_end"
expect list_short_of_wns "but the worst endpoint listed is"

fresh
slack "$floor" 0.05 "$floor rst_msg_n $reset_end"
sed -i -E 's/^(flow_setup_slack +)-[0-9.]+ ns from [^ ]+ to [^ ]+/\1the reset routes/' "$work/pending"
expect row_without_figure "does not read"

fresh
slack 0.01 0.05
expect row_stale "which no longer fails"

echo "flow results cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
