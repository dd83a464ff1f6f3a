#!/usr/bin/env bash
# Meshlet rate against resident contexts

set -euo pipefail

usage() {
  echo "usage: scripts/context_rate.sh [JOBS]" >&2
  echo "  JOBS  simulations run side by side (default 12)" >&2
  exit 2
}

[ $# -le 1 ] || usage
jobs=${1:-12}
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || usage

project=$(cd "$(dirname "$0")/.." && pwd)
build="$project/build/context_rate"
clock_gate_model="$project/tests/fourstate/icg_model.v"
goal=16.25

fail() {
  echo "context_rate.sh: FAIL, $*"
  exit 1
}

# Check tools and inputs
for tool in verilator patch python3 timeout xargs; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for path in rtl tb tests/cases/workload model/generate_cases.py eco/respin/rtl.patch; do
  [ -e "$project/$path" ] || fail "missing $project/$path"
done
echo "context_rate.sh: $(verilator --version)"
rm -rf "$build"
mkdir -p "$build/logs"

# Write the cases: six placements of 300 fully surviving meshlets, each behind a replay of 0 to 7 random meshlets.
# Lists that start at entry 61, 62 or 63 of a 4 KB page begin with a list burst of 3, 2 or 1 beats.
echo "context_rate.sh: writing the cases into $build/cases_base and $build/cases_respin"
if ! python3 - "$project/model" "$build" > "$build/logs/cases.log" 2>&1 <<'EOF'
import sys
from pathlib import Path

sys.path.insert(0, sys.argv[1])
import generate_cases
import mpa_model as model

build = Path(sys.argv[2])


def case(name, seed, entry, warm, meshlets):
    built = generate_cases.Case(name, 100 + seed, 0, generate_cases.WINDOW_BYTES)
    rng = built.random
    if warm:
        generate_cases.replay_random(built, [warm], 0x00300000, 40)
    index_blocks = [built.index_data(generate_cases.full_triangles(rng)) for _ in range(29)]
    vertex_lists = [built.vertex_list(generate_cases.random_indices(rng, model.MAX_VERTICES)) for _ in range(23)]
    entries = []
    for n in range(meshlets):
        entries.append(generate_cases.Entry(
            mask=generate_cases.ALL_ONES,
            index_address=built.alias(index_blocks[n % 29]),
            vertex_address=built.alias(vertex_lists[n % 23]),
            triangle_count=model.MAX_TRIANGLES,
            vertex_count=model.MAX_VERTICES,
            meshlet_id=0x00100000 + 17 * n,
            draw_id=0x0D000000 + n // 96))
    built.replay(built.visible_list(entries, page_offset=model.BEAT_BYTES * entry), len(entries))
    return built


for revision in ("base", "respin"):
    root = build / f"cases_{revision}"
    for seed, entry in enumerate((1, 2, 31, 61, 62, 63), 1):
        for warm in range(8):
            generate_cases.write_case(case(f"p{seed}_w{warm}", seed, entry, warm, 300), root, revision)
    for seed, entry, warm in ((1, 1, 2), (5, 62, 1)):
        generate_cases.write_case(case(f"long_p{seed}_w{warm}", seed, entry, warm, 1000), root, revision)
EOF
then
  tail -n 20 "$build/logs/cases.log"
  fail "the cases could not be written"
fi

# Copy the sources for each revision and context count
for revision in base respin; do
  for contexts in 2 4; do
    tree="$build/${revision}_$contexts"
    mkdir -p "$tree"
    cp -r "$project/rtl" "$project/tb" "$tree/"
    if [ "$revision" = respin ]; then
      patch -p1 -d "$tree" --batch --forward --fuzz=0 --no-backup-if-mismatch < "$project/eco/respin/rtl.patch" \
        > /dev/null || fail "eco/respin/rtl.patch does not apply"
    fi
    sed -i "s/localparam int RESIDENT_CONTEXTS = 4;/localparam int RESIDENT_CONTEXTS = $contexts;/" "$tree/rtl/mpa_pkg.sv"
    grep -q "RESIDENT_CONTEXTS = $contexts;" "$tree/rtl/mpa_pkg.sv" || fail "cannot set RESIDENT_CONTEXTS in $tree"

    # Give the copied testbench a short-latency start and a later start of the measurement
    if ! python3 - "$tree/tb" <<'EOF'
import sys
from pathlib import Path

tb = Path(sys.argv[1])
edits = {
    "tb_axi_read_slave.sv": [
        ("  int rvalid_percent = 100;\n",
         "  int rvalid_percent = 100;\n"
         "  int first_bursts = 0;\n"
         "  initial void'($value$plusargs(\"first_bursts=%d\", first_bursts));\n"),
        ("burst.ready_cycle = longint'(cycle) + longint'($urandom_range(latency_high, latency_low));",
         "burst.ready_cycle = longint'(cycle) + ((bursts_taken < first_bursts) ? longint'($urandom_range(40, 1))\n"
         "                                                                       : longint'($urandom_range(latency_high, latency_low)));"),
    ],
    "pitta_mpa_tb.sv": [
        ("  int     meshlets_done;\n",
         "  int     meshlets_done;\n"
         "  int     skip_meshlets = 16;\n"
         "  initial void'($value$plusargs(\"skip=%d\", skip_meshlets));\n"),
        ("if (meshlets_done == 16) begin", "if (meshlets_done == skip_meshlets) begin"),
        ("if (meshlets_done > 16) begin", "if (meshlets_done > skip_meshlets) begin"),
        ("meshlets_measured = meshlets_done - 16;", "meshlets_measured = meshlets_done - skip_meshlets;"),
    ],
}
for name, pairs in edits.items():
    path = tb / name
    text = path.read_text()
    for old, new in pairs:
        if text.count(old) != 1:
            sys.exit(f"{name}: cannot find '{old.strip()}' exactly once")
        text = text.replace(old, new)
    path.write_text(text)
EOF
    then
      fail "cannot edit the testbench copy in $tree/tb"
    fi

    # Build the bench
    echo "context_rate.sh: building ${revision} with $contexts contexts, log in $build/logs/build_${revision}_$contexts.log"
    (cd "$tree" && verilator --binary --timing --assert -Wno-fatal -j 4 --top-module pitta_mpa_tb -Mdir obj \
      -o pitta_mpa_tb "$clock_gate_model" rtl/mpa_pkg.sv rtl/common/*.sv rtl/models/*.sv rtl/partition/*.sv \
      rtl/top/*.sv tb/*.sv) > "$build/logs/build_${revision}_$contexts.log" 2>&1 \
      || fail "verilator could not build $tree"
  done
done

# List the runs: latency (a number, or a range LOW-HIGH drawn for each burst), case, and the number of first
# bursts served at 1 to 40 cycles
for revision in base respin; do
  for contexts in 2 4; do
    if [ "$contexts" = 2 ]; then
      latencies="1 2 3 4 5 6 7 8 16 32 64 128"
    else
      latencies="1 8 16 32 64 96 128 136"
    fi
    for latency in $latencies; do
      for case_dir in "$build/cases_$revision"/p*; do
        for first in 0 10 20 40 80; do
          echo "$revision $contexts $latency $(basename "$case_dir") $first"
        done
      done
      echo "$revision $contexts $latency workload 0"
    done
    if [ "$contexts" = 4 ]; then
      for latency in $(seq 138 2 170); do
        echo "$revision $contexts $latency workload 0"
      done
      for latency in 16-64 64-128 100-128; do
        for case_dir in "$build/cases_$revision"/p*; do
          for first in 0 20 40; do
            echo "$revision $contexts $latency $(basename "$case_dir") $first"
          done
        done
      done
    fi
    for latency in 4 16 64 128; do
      for first in 0 10 20 40; do
        echo "$revision $contexts $latency long_p1_w2 $first"
        echo "$revision $contexts $latency long_p5_w1 $first"
      done
    done
  done
done > "$build/runs.txt"
echo "context_rate.sh: $(wc -l < "$build/runs.txt") runs on $jobs jobs"

# Run each and keep its figure, failing on any run that does not pass
cat > "$build/run_one.sh" <<EOF
#!/usr/bin/env bash
revision=\$1 contexts=\$2 latency=\$3 case_name=\$4 first=\$5
cases="$build/cases_\$revision"
[ "\$case_name" = workload ] && cases="$project/tests/cases"
log="$build/logs/\$revision.\$contexts.\$latency.\$case_name.\$first.log"
status=0
timeout 600 "$build/\${revision}_\$contexts/obj/pitta_mpa_tb" +test=workload +cases="\$cases" +case="\$case_name" \\
  +revision="\$revision" +latency_min="\${latency%-*}" +latency_max="\${latency#*-}" +first_bursts="\$first" +skip=32 \\
  > "\$log" 2>&1 || status=\$?
figure=\$(sed -n 's/^FIGURE cycles_per_meshlet //p' "\$log")
if [ "\$status" -ne 0 ] || ! grep -q '^BENCH PASS' "\$log" || [ -z "\$figure" ]; then
  figure=FAIL
fi
echo "\$revision \$contexts \$latency \$case_name \$first \$figure"
EOF
chmod +x "$build/run_one.sh"
xargs -P "$jobs" -L 1 "$build/run_one.sh" < "$build/runs.txt" | sort -k1,1 -k2,2n -k3,3 -k4,4 -k5,5n \
  > "$build/results.txt"
failed=$(awk '$6 == "FAIL"' "$build/results.txt" | wc -l)
[ "$(wc -l < "$build/results.txt")" -eq "$(wc -l < "$build/runs.txt")" ] || fail "runs are missing from the results"

# Summarize by revision, contexts and latency
python3 - "$build/results.txt" "$goal" <<'EOF'
import sys
from collections import defaultdict

goal = float(sys.argv[2])
groups = defaultdict(lambda: defaultdict(list))
for line in open(sys.argv[1]):
    revision, contexts, latency, case_name, first, figure = line.split()
    if figure == "FAIL":
        continue
    if case_name == "workload":
        start = "workload"
    elif case_name.startswith("long"):
        start = f"1000 meshlets, first {first}"
    elif first == "0":
        start = "all at the latency"
    else:
        start = "first 1-40"
    low, _, high = latency.partition("-")
    groups[(revision, int(contexts), int(low), int(high or low))][start].append(float(figure))

print(f"{'revision':<9}{'contexts':>9}{'latency':>8}  {'start':<22}{'runs':>5}{'lowest':>8}{'highest':>8}{'above ' + str(goal):>12}")
for (revision, contexts, low, high), starts in sorted(groups.items()):
    latency = str(low) if low == high else f"{low}-{high}"
    for start, figures in sorted(starts.items()):
        above = sum(figure > goal for figure in figures)
        print(f"{revision:<9}{contexts:>9}{latency:>8}  {start:<22}{len(figures):>5}"
              f"{min(figures):>8.2f}{max(figures):>8.2f}{above:>12}")
EOF

if [ "$failed" -ne 0 ]; then
  fail "$failed runs did not pass, see $build/results.txt"
fi
echo "context_rate.sh: done, figures in $build/results.txt"
