#!/bin/bash
# ==============================================================================
# compare_builds.sh
# SHA-256 of every stage database and hand-off view of two builds of gldpc_dec
# ==============================================================================
#
# Usage: scripts/compare_builds.sh BUILD_A BUILD_B   (two build/ folders)
#
# Prints one row per file: the first 16 hex digits of each SHA-256 and whether
# they are equal, then the SPEF compared without its *DATE line, which
# write_spef sets to the time of writing. A file missing in either build is
# reported as missing. The status is 1 when any file differs or is missing,
# the SPEF's date line aside.

set -u
[ $# -eq 2 ] || { echo "usage: $0 BUILD_A BUILD_B" >&2; exit 2; }
A=$1; B=$2
status=0
files="flow/gldpc_dec/synth.v"
for stage in 2_floorplan 3_pdn 4_scan 5_gplace 6_resize 7_dplace 8_cts 9_groute 10_droute 11_eco; do
  files="$files flow/gldpc_dec/$stage.odb"
done
files="$files flow/gldpc_dec/final.odb flow/gldpc_dec/final.def flow/gldpc_dec/final.v flow/gldpc_dec/final.gds"
files="$files views/gldpc_dec.lef views/gldpc_dec.v views/gldpc_dec.sdc views/gldpc_dec_shift.sdc"
for corner in ss tt ff; do
  files="$files views/gldpc_dec_$corner.lib views/gldpc_dec_${corner}_early.lib"
done

printf '%-24s %-16s %-16s %s\n' file A B result
for f in $files; do
  if [ ! -f "$A/$f" ] || [ ! -f "$B/$f" ]; then
    printf '%-24s missing\n' "$(basename $f)"
    status=1
    continue
  fi
  a=$(sha256sum < "$A/$f" | cut -c1-16)
  b=$(sha256sum < "$B/$f" | cut -c1-16)
  result=equal
  [ "$a" = "$b" ] || { result=different; status=1; }
  printf '%-24s %-16s %-16s %s\n' "$(basename $f)" "$a" "$b" "$result"
done

spef=views/gldpc_dec.spef
if [ -f "$A/$spef" ] && [ -f "$B/$spef" ]; then
  a=$(sha256sum < "$A/$spef" | cut -c1-16)
  b=$(sha256sum < "$B/$spef" | cut -c1-16)
  printf '%-24s %-16s %-16s %s\n' gldpc_dec.spef "$a" "$b" "$([ "$a" = "$b" ] && echo equal || echo different)"
  a=$(grep -v '^\*DATE ' "$A/$spef" | sha256sum | cut -c1-16)
  b=$(grep -v '^\*DATE ' "$B/$spef" | sha256sum | cut -c1-16)
  result=equal
  [ "$a" = "$b" ] || { result=different; status=1; }
  printf '%-24s %-16s %-16s %s\n' "spef without *DATE" "$a" "$b" "$result"
  grep -h '^\*DATE ' "$A/$spef" "$B/$spef"
else
  printf '%-24s missing\n' gldpc_dec.spef
  status=1
fi
echo "COMPARE BUILDS $([ $status = 0 ] && echo EQUAL || echo DIFFERENT)"
exit $status
