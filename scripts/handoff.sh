#!/usr/bin/env bash
# Hand-off views of one stepping in one folder, with their checksums
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 5 ]; then
  echo "usage: scripts/handoff.sh STEPPING LEVEL RESULTS VIEWS OUT" >&2
  exit 2
fi
stepping=$1
level=$2
results=$3
views=$4
out=$5

case $stepping in
  A) constraints=(sdc/$level.func.sdc sdc/$level.shift.sdc sdc/$level.sdc) ;;
  B) constraints=(sdc/$level.func.sdc sdc/$level.shift.sdc sdc/$level.sdc sdc/${level}_b.sdc) ;;
  *) echo "handoff: the stepping is A or B, not '$stepping'" >&2; exit 2 ;;
esac

# Source and place in the folder, in pairs
files=(
  "$results/6_final.gds" "gds/$level.gds"
  "$views/$level.lef" "lef/$level.lef"
  "$results/6_final.v" "netlist/$level.v"
)
for corner in slow fast typ; do
  files+=("$views/${level}_$corner.lib" "lib/${level}_$corner.lib")
done
for corner in slow fast typ; do
  files+=("$views/${level}_$corner.spef" "spef/${level}_$corner.spef")
done
# The func mode sources the shared file by its path in the repository, so
# the constraints keep that path under the folder
for sdc in "${constraints[@]}"; do
  files+=("$sdc" "$sdc")
done

# Every source is checked before anything is copied, so that one run names
# all that is missing
failed=0
database=$results/6_final.odb
if [ ! -f "$database" ]; then
  echo "handoff: missing $database, from which the views are written" >&2
  failed=1
fi
for ((i = 0; i < ${#files[@]}; i += 2)); do
  source=${files[i]}
  if [ ! -s "$source" ]; then
    echo "handoff: missing $source" >&2
    failed=1
  elif [[ $source == "$views"/* ]] && [ -f "$database" ] && [ "$database" -nt "$source" ]; then
    echo "handoff: $source is older than $database" >&2
    failed=1
  fi
done
if [ "$failed" != 0 ]; then
  echo "handoff: stepping $stepping of $level not written" >&2
  exit 1
fi

# Copy
# The folder is written beside its place and moved there only when whole
rm -rf "$out.new"
for ((i = 0; i < ${#files[@]}; i += 2)); do
  mkdir -p "$(dirname "$out.new/${files[i + 1]}")"
  cp "${files[i]}" "$out.new/${files[i + 1]}"
done

# Checksums
(cd "$out.new" && find . -type f ! -name MANIFEST.sha256 -printf '%P\n' | sort | xargs sha256sum > MANIFEST.sha256)
(cd "$out.new" && sha256sum --check --quiet MANIFEST.sha256)

rm -rf "$out"
mv "$out.new" "$out"
echo "handoff: stepping $stepping of $level in $out, $((${#files[@]} / 2)) files and MANIFEST.sha256"
