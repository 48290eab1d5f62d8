#!/usr/bin/env bash
# Kit parasitics of a routed stage

set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 4 ] || [ $((($# - 2) % 2)) -ne 0 ]; then
  echo "stage parasitics: usage: $0 STAGE_DEF PREFIX CORNER SCALE [CORNER SCALE ...]" >&2
  exit 2
fi
stage_def="$1"
prefix="$2"
shift 2
platform="${PLATFORM_DIR:?stage parasitics: PLATFORM_DIR is not set}"
openroad="${OPENROAD:-openroad}"
threads="${THREADS:-4}"

# Check the inputs
if [ ! -s "$stage_def" ]; then
  echo "stage parasitics: no DEF at $stage_def" >&2
  exit 1
fi
mkdir -p "$(dirname "$prefix")"
corners=()
outputs=()
while [ $# -gt 0 ]; do
  corners+=(--corner "$1" "$2" "${prefix}_$1.spef")
  outputs+=("${prefix}_$1.spef")
  shift 2
done

# Take one extraction at a time for this prefix
# Several reports can run side by side under make -j and all ask for the same files.
exec 9> "${prefix}_parasitics.lock"
flock 9

# Reuse the files while the layout, the rules and the scales are unchanged
stamp="${prefix}_parasitics.sha256"
{
  echo "corners ${corners[*]}"
  sha256sum "$stage_def" scripts/extract_views.tcl scripts/corner_spef.py \
    "$platform/rcx_patterns.rules" "$platform/lef/sg13g2_tech.lef" | cut -d' ' -f1
} > "$stamp.new"
fresh=1
for output in "${outputs[@]}" "${prefix}_parasitics.txt"; do
  [ -s "$output" ] || fresh=0
done
if [ "$fresh" -eq 1 ] && cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
  echo "stage parasitics: $(basename "$prefix"): files still match $stage_def"
  exit 0
fi
rm -f "$stamp" "${outputs[@]}"

# Extract the nominal wires from the DEF
echo "stage parasitics: extracting $stage_def with the kit's rules"
start=$SECONDS
STAGE_DEF="$stage_def" SPEF="${prefix}_nominal.spef" PLATFORM_DIR="$platform" \
  "$openroad" -no_init -threads "$threads" -exit scripts/extract_views.tcl > "${prefix}_extract.log" 2>&1 \
  || { tail -20 "${prefix}_extract.log"; echo "stage parasitics: extraction failed" >&2; exit 1; }
grep -q "^extract: wrote" "${prefix}_extract.log" \
  || { tail -20 "${prefix}_extract.log"; echo "stage parasitics: extraction wrote no SPEF" >&2; exit 1; }
echo "stage parasitics: extracted in $((SECONDS - start)) s"

# Scale each corner's capacitance and check the files
python3 scripts/corner_spef.py "${prefix}_nominal.spef" --summary "${prefix}_parasitics.txt" "${corners[@]}"
rm "${prefix}_nominal.spef"
python3 scripts/check_spef.py --def "$stage_def" --summary "${prefix}_parasitics.txt" "${corners[@]}"
mv "$stamp.new" "$stamp"
echo "stage parasitics: wrote ${outputs[*]}"
