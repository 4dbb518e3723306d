#!/bin/bash
# ==============================================================================
# seam_from_views.sh
# Worst seam slack of gldpc_pair as the sign-off command timed it from the
# block's Liberty views
# ==============================================================================
# Reads the slack rows that a sign-off run of gldpc_pair wrote for every
# endpoint (timing/MODE/CORNER/sta.tsv) and keeps those whose endpoint is a
# pin of u_dec1 and whose startpoint is a pin of u_dec0: the 207 chain inputs
# and the 16 scan joins. It prints the worst setup (max) and hold (min) slack
# of each group in ps, with its endpoint and startpoint. It judges nothing.
# Usage: scripts/seam_from_views.sh RUN_FOLDER   (e.g. build/signoff/gldpc_pair)
set -euo pipefail
run=${1:?usage: $0 RUN_FOLDER}
status=0
for mode in func shift; do
  for corner in SS TT FF; do
    file=$run/timing/$mode/$corner/sta.tsv
    [ -s "$file" ] || { echo "missing $file" >&2; status=1; continue; }
    awk -F'\t' -v mode=$mode -v corner=$corner '
      $1 == "slack" && $6 ~ /^u_dec1\// && $7 ~ /^u_dec0\// {
        group = ($6 ~ /\/scan_in\[/) ? "scan" : "chain"
        key = ($2 == "max" ? "setup" : "hold") " " group
        if (!(key in worst) || $5 + 0 < worst[key]) { worst[key] = $5 + 0; path[key] = $7 " -> " $6 }
        count[key]++
      }
      END {
        if (count["setup chain"] != 207 || count["hold chain"] != 207 ||
            count["setup scan"] != 16 || count["hold scan"] != 16) {
          printf "%s %s: expected 207 chain and 16 scan endpoints for setup and hold\n", mode, corner > "/dev/stderr"
          exit 1
        }
        for (key in worst)
          printf "%-6s %-3s %-12s %4d endpoints  worst %9.1f ps  %s\n", mode, corner, key, count[key], worst[key] * 1000, path[key]
      }' "$file" | sort -k3,3 -k4,4 || status=1
  done
done
exit $status
