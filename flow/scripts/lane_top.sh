#!/bin/bash
# Sets the top's transmit lane port buffers after the last route, with threshold
# voltages alone, so that no wire changes. Every lane's window is judged by flat
# timing (the partitions' netlists and parasitics linked in), one corner a
# session, with all lane buffers in SLVT, LVT and RVT in turn. Each lane then
# takes the voltage with its largest worst margin, setup or hold at SS or FF,
# LVT on a tie.
# Needs the flow's environment (LEVEL, FLOW_BUILD, FLOW_PLATFORM, FUNC_SDC), and
# runs from the repository's root.

set -uo pipefail
scripts=$(dirname "$0")
work=$FLOW_BUILD/$LEVEL/lane_top
table=$FLOW_BUILD/$LEVEL/lane_top.txt
partition=age_channel

fail() {
  echo "lane_top: $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
LANE_LIST=$work/buffers.txt openroad -no_init -threads 1 -exit "$scripts/lane_top.tcl" > "$work/list.log" 2>&1 \
  || { tail -n 20 "$work/list.log"; fail "lane buffers not listed"; }
[ -s "$work/buffers.txt" ] || fail "no lane buffers in $work/buffers.txt"

# Netlists with every lane buffer in one voltage
for vt in SL L R; do
  python3 - "$FLOW_BUILD/$LEVEL/6_final.v" "$work/buffers.txt" "$vt" > "$work/netlist_$vt.v" <<'EOF' \
    || fail "netlist in $vt not written"
import re, sys
netlist, buffers, vt = sys.argv[1:]
names = {line.split()[1] for line in open(buffers)}
pattern = re.compile(r'^(\s*)(\w+_ASAP7_75t_)(L|R|SL)(\s+)(\S+)(\s*\()')
changed = 0
for line in open(netlist):
    match = pattern.match(line)
    if match and match.group(5) in names:
        line = pattern.sub(lambda m: m.group(1) + m.group(2) + vt + m.group(4) + m.group(5) + m.group(6), line)
        changed += 1
    sys.stdout.write(line)
if changed != len(names):
    sys.exit(f"{changed} of {len(names)} lane buffers found in the netlist")
EOF
done

# Flat timing of the functional mode, three sessions at a time
run_session() {
  local vt=$1 corner=$2
  mkdir -p "$work/$vt"
  LEVEL=$LEVEL MODE=func CORNER=$corner OUT=$work/$vt SDC=$FUNC_SDC \
    NETLIST=$work/netlist_$vt.v SPEF=$FLOW_BUILD/$LEVEL/6_final.spef \
    CHANNEL_NETLIST=$FLOW_BUILD/$partition/6_final.v CHANNEL_SPEF=$FLOW_BUILD/$partition/6_final.spef \
    sta -no_init -no_splash -threads 2 -exit scripts/flat_timing/session.tcl > "$work/${vt}_$corner.log" 2>&1
}
for corner in slow fast; do
  for vt in SL L R; do
    run_session $vt $corner &
  done
  wait
done

# TX vt corner lane setup hold
: > "$table"
for vt in SL L R; do
  for corner in slow fast; do
    lanes=$work/$vt/lanes_$corner.txt
    grep -q '^tx_lanes worst' "$lanes" 2> /dev/null || { tail -n 5 "$work/${vt}_$corner.log"; fail "no lane report in $lanes"; }
    awk -v vt=$vt -v corner=$corner '/^tx_lanes  setup/ { on = 1; next } /^tx_lanes worst/ { on = 0 }
      on && NF >= 3 { print "TX", vt, corner, $1, $2, $3 }' "$lanes" >> "$table"
  done
done

choice=$(awk '{ margin = ($5 < $6) ? $5 : $6; key = $4 " " $2
               if (!(key in worst) || margin < worst[key]) worst[key] = margin
               lanes[$4] = 1 }
             END { step = 1e9
                   for (lane = 0; (lane "") in lanes; lane++) {
                     best = "L"
                     if (worst[lane " SL"] > worst[lane " " best]) best = "SL"
                     if (worst[lane " R"] > worst[lane " " best]) best = "R"
                     if (worst[lane " " best] < step) step = worst[lane " " best]
                     list = list " " best }
                   print step, list }' "$table")
[ -n "$choice" ] || fail "no lane window in $table"
read -r margin lane_vt <<< "$choice"
echo "KEEP margin $margin lanes $lane_vt" >> "$table"
echo "worst lane margin $margin ps; lane buffers: $(echo $lane_vt | tr ' ' '\n' | sort | uniq -c | tr '\n' ' ')"

LANE_LIST=$work/buffers.txt LANE_VT=$lane_vt openroad -no_init -threads 1 -exit "$scripts/lane_top.tcl" \
  > "$work/apply.log" 2>&1 || { tail -n 20 "$work/apply.log"; fail "lane voltages not applied"; }
