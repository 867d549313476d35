#!/bin/sh
# Copy of an RTL folder with a prefix on every module and header name
# Usage: prefix_rtl.sh SOURCE_FOLDER PREFIX OUT_FOLDER
set -e

source_folder=$1
prefix=$2
out=$3

if [ ! -f "$source_folder/files.f" ]; then
    echo "no $source_folder/files.f" >&2
    exit 1
fi
mkdir -p "$out"

# Module and header names
script=$out/prefix.sed
: > "$script"
for name in $(sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$source_folder"/*.v | sort -u); do
    echo "s/\\<$name\\>/$prefix$name/g" >> "$script"
done
for header in "$source_folder"/*.vh "$source_folder"/*.svh; do
    [ -f "$header" ] || continue
    name=$(basename "$header")
    pattern=$(echo "$name" | sed 's/\./\\./g')
    echo "s/\"$pattern\"/\"$prefix$name\"/g" >> "$script"
done
if ! grep -q "/${prefix}gateway_ldpc/" "$script"; then
    echo "no module gateway_ldpc in $source_folder" >&2
    exit 1
fi

# Sources, then the file list with the copy's paths
for file in "$source_folder"/*.v "$source_folder"/*.sv "$source_folder"/*.vh "$source_folder"/*.svh; do
    [ -f "$file" ] || continue
    name=$(basename "$file")
    case "$name" in
        *.vh | *.svh) name=$prefix$name ;;
    esac
    sed -f "$script" "$file" > "$out/$name"
done
sed -n "s#^rtl/\\([^[:space:]]*\\)[[:space:]]*\$#$out/\\1#p" "$source_folder/files.f" > "$out/files.f"
listed=$(grep -c -v -e '^[[:space:]]*$' -e '^[[:space:]]*//' -e '^[[:space:]]*#' "$source_folder/files.f")
if [ "$(wc -l < "$out/files.f")" -ne "$listed" ]; then
    echo "$source_folder/files.f has lines other than rtl/NAME" >&2
    exit 1
fi
