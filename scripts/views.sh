#!/usr/bin/env bash
set -u -o pipefail

build_dir=$BUILD_DIR
views_dir=$VIEWS_DIR
levels=$LEVELS
corners=$VIEW_CORNERS
failures=0

fail() {
    echo "views: $*" >&2
    failures=$((failures + 1))
}

# Prints the sha256 of a file, or nothing when sha256sum fails.
hash_of() {
    local hash
    hash=$(sha256sum "$1" | cut -d' ' -f1)
    [[ $hash =~ ^[0-9a-f]{64}$ ]] && echo "$hash"
}

# The folder is written afresh, so that no view of an earlier run is left in it. It holds files only,
# and one with a subfolder is not removed, in case VIEWS_DIR names another folder by mistake.
if [ -d "$views_dir" ] && [ -n "$(find "$views_dir" -mindepth 1 -not -type f)" ]; then
    echo "views: $views_dir holds more than files, so it is left as it is" >&2
    exit 1
fi
rm -rf "$views_dir"
mkdir -p "$views_dir" || exit 1
rows=$(mktemp)
trap 'rm -f "$rows"' EXIT

# COMMIT
commit=$(git rev-parse HEAD) || { echo "views: git rev-parse HEAD failed" >&2; exit 1; }
changes=$(git status --porcelain) || { echo "views: git status failed" >&2; exit 1; }
if [ -n "$changes" ]; then
    tree="dirty, $(echo "$changes" | wc -l) paths differ from the commit"
else
    tree="clean"
fi

# DATABASES
declare -A database_sha
for level in $levels; do
    database=$build_dir/$level/final.odb
    database_sha[$level]=""
    if [ ! -s "$database" ]; then
        fail "$database is missing or empty"
    elif ! database_sha[$level]=$(hash_of "$database"); then
        fail "no sha256 of $database"
    fi
done

# Copies a view into the folder and adds its row to the manifest. The constraints come from the
# checkout, not from a database, so their database columns hold a dash.
add_view() {
    local name=$1 kind=$2 level=$3 corner=$4 mode=$5 source=$6 database=$7
    local target=$views_dir/$name
    if [ ! -s "$source" ]; then
        fail "$source is missing or empty"
        return
    fi
    if [ -e "$target" ]; then
        fail "$name is written twice"
        return
    fi
    cp "$source" "$target" || { fail "copy of $source failed"; return; }
    if [ ! -s "$target" ] || ! cmp -s "$source" "$target"; then
        fail "$target differs from $source"
        return
    fi
    local hash
    if ! hash=$(hash_of "$target"); then
        fail "no sha256 of $target"
        return
    fi
    local database_hash=-
    if [ "$database" != - ]; then
        database_hash=${database_sha[$level]}
    fi
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$kind" "$level" "$corner" "$mode" \
        "$hash" "$source" "$database" "$database_hash" >> "$rows"
}

# VIEWS OF EACH LEVEL
for level in $levels; do
    database=$build_dir/$level/final.odb
    add_view "$level.gds" gds "$level" - - "$build_dir/$level/final.gds" "$database"
    add_view "$level.lef" lef "$level" - - "$build_dir/$level/$level.lef" "$database"
    add_view "$level.v" netlist "$level" - - "$build_dir/$level/final.v" "$database"
    for corner in $corners; do
        add_view "${level}_$corner.lib" liberty "$level" "$corner" - "$build_dir/$level/${level}_$corner.lib" "$database"
        add_view "${level}_$corner.spef" spef "$level" "$corner" - "$build_dir/$level/${level}_$corner.spef" "$database"
    done

    # The sign-off configuration names the constraint files of each mode.
    sdc_list=$(python3 - "signoff/$level.toml" "$level" <<'EOF'
import sys
import tomllib

level = sys.argv[2]
with open(sys.argv[1], "rb") as channel:
    config = tomllib.load(channel)
modes = config.get("mode", [])
if not modes:
    sys.exit(f"{sys.argv[1]} names no mode")
for mode in modes:
    files = mode.get("sdc", [])
    if not files:
        sys.exit(f"{sys.argv[1]}: mode {mode['name']} names no SDC file")
    for index, path in enumerate(files):
        suffix = "" if len(files) == 1 else f"_{index + 1}"
        print(mode["name"], f"{level}_{mode['name']}{suffix}.sdc", path)
EOF
    ) || { fail "the modes of signoff/$level.toml could not be read"; continue; }
    while read -r mode name path; do
        add_view "$name" sdc "$level" - "$mode" "$path" -
    done <<< "$sdc_list"
done

# COUNT
level_count=$(echo $levels | wc -w)
expected=$((level_count * (3 + 2 * $(echo $corners | wc -w))))
sdc_rows=$(awk -F'\t' '$2 == "sdc"' "$rows" | wc -l)
view_rows=$(awk -F'\t' '$2 != "sdc"' "$rows" | wc -l)
if [ "$view_rows" -ne "$expected" ]; then
    fail "$view_rows views written, $expected expected"
fi
if [ "$sdc_rows" -lt "$level_count" ]; then
    fail "$sdc_rows constraint files written, at least one for each level expected"
fi
files=$(find "$views_dir" -type f | wc -l)
if [ "$files" -ne $((view_rows + sdc_rows)) ]; then
    fail "$files files in $views_dir, $((view_rows + sdc_rows)) in the manifest"
fi

if [ "$failures" -gt 0 ]; then
    echo "views: FAIL, $failures problems, no manifest written" >&2
    exit 1
fi

# MANIFEST
# The manifest is written last, so a folder that has one is complete.
{
    echo "# Sopris-RF hand-off views"
    printf '# commit\t%s\n' "$commit"
    printf '# working tree\t%s\n' "$tree"
    if [ -n "$changes" ]; then
        echo "$changes" | sed 's/^/#   /'
    fi
    echo "# Corner slow is the SS library set (0.63 V, 100 C) and fast the FF set (0.77 V, 0 C)."
    echo "# The SRAM fakeram7_64x256 has one typical Liberty view, which every corner uses."
    echo "# The SRAM has no layout in the kit, so its cell is empty in the GDS."
    echo "# A Liberty view is written from one corner's session without the SDC's driving cells and derates."
    echo "# The top's Liberty view is written with the partitions' Liberty views of the same corner."
    echo "# An SDC file selects its mode from SIGNOFF_MODE or ::mode and sources /opt/signoff/sdc.tcl."
    printf 'file\tkind\tlevel\tcorner\tmode\tsha256\tsource\tdatabase\tdatabase_sha256\n'
    cat "$rows"
} > "$views_dir/manifest.tsv" || { echo "views: manifest.tsv could not be written" >&2; exit 1; }
if [ "$(grep -c . "$views_dir/manifest.tsv")" -lt $((view_rows + sdc_rows + 1)) ]; then
    echo "views: manifest.tsv is incomplete" >&2
    exit 1
fi
echo "views: $((view_rows + sdc_rows)) files and manifest.tsv in $views_dir, commit $commit ($tree)"
