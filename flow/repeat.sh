#!/bin/bash
# usage: flow/repeat.sh STAGE SOURCE_DIR RUN_DIR
# Runs one stage of the flow (place, tree, grt, route, eco, final) in fresh sessions from the saved input in
# SOURCE_DIR (place: from the RTL) into RUN_DIR at THREADS threads, and writes the digest of each database that the
# stage saves.
set -euo pipefail
stage=$1
source_dir=$2
run_dir=$3
threads=${THREADS:-8}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_OUT=$run_dir
export QT_QPA_PLATFORM=offscreen
openroad_run() {
  /usr/bin/time -v -o "$run_dir/$2.time" openroad -no_init -no_splash -threads "$threads" -exit "$1" \
    > "$run_dir/$2.log" 2>&1 || { tail -20 "$run_dir/$2.log"; exit 1; }
}

rm -rf "$run_dir"
mkdir -p "$run_dir"
start=$(date +%s)
case $stage in
  place)
    make --no-print-directory FLOW_OUT="$run_dir" THREADS="$threads" place > "$run_dir/make.log" 2>&1 \
      || { tail -20 "$run_dir/make.log"; exit 1; }
    outputs="2_3_grid 3_1_global 3_3_place";;
  tree)
    cp "$source_dir/3_3_place.odb" "$run_dir/"
    openroad_run flow/cts.tcl 4_1_tree
    openroad_run flow/cts_mirror.tcl 4_cts
    outputs="4_1_tree 4_cts";;
  grt)
    cp "$source_dir/4_cts.odb" "$run_dir/"
    openroad_run flow/route_global.tcl 5_1_grt
    outputs="5_1_grt";;
  route)
    cp "$source_dir/5_1_grt.odb" "$run_dir/"
    openroad_run flow/route_detail.tcl 5_2_route
    outputs="5_2_route";;
  eco)
    cp "$source_dir/5_2_route.odb" "$run_dir/"
    make --no-print-directory FLOW_OUT="$run_dir" THREADS="$threads" -o "$run_dir/5_2_route.odb" "$run_dir/5_3_eco.odb" \
      > "$run_dir/eco.log" 2>&1 || { tail -20 "$run_dir/eco.log"; exit 1; }
    outputs="5_3_eco";;
  final)
    routed=$( [ -f "$source_dir/5_3_eco.odb" ] && echo 5_3_eco.odb || echo 5_2_route.odb )
    cp "$source_dir/$routed" "$run_dir/"
    FINISH_FROM=$routed openroad_run flow/finish.tcl 6_final
    make --no-print-directory FLOW_OUT="$run_dir" THREADS="$threads" -o "$run_dir/6_final.def" "$run_dir/6_final.gds" \
      > "$run_dir/gds.log" 2>&1 || { tail -20 "$run_dir/gds.log"; exit 1; }
    outputs="6_final";;
  *)
    echo "unknown stage $stage"; exit 1;;
esac
echo "seconds $(( $(date +%s) - start ))" > "$run_dir/repeat.txt"
echo "load $(cut -d' ' -f1-3 /proc/loadavg)" >> "$run_dir/repeat.txt"
for name in $outputs; do
  DUMP_DB="$run_dir/$name.odb" DUMP_DIR="$run_dir/dump_$name" \
    openroad -no_init -no_splash -threads 1 -exit flow/db_dump.tcl > "$run_dir/dump_$name.log" 2>&1 \
    || { tail -20 "$run_dir/dump_$name.log"; exit 1; }
  python3 flow/db_digest.py "$run_dir/dump_$name" | sed "s/^/$name /" >> "$run_dir/repeat.txt"
  rm -f "$run_dir/dump_$name/design.def"
done
for file in 6_final.gds 6_final.v; do
  if [ -f "$run_dir/$file" ]; then
    echo "${file%%.*} ${file##*.}_file 1 $(sha256sum "$run_dir/$file" | cut -d' ' -f1)" >> "$run_dir/repeat.txt"
  fi
done
cat "$run_dir/repeat.txt"
