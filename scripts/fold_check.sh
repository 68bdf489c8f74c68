#!/bin/bash
# Fold check of a release's patched sources
# Usage: scripts/fold_check.sh sources TAG ARCHIVE_DIR SOURCE_DIR
#        scripts/fold_check.sh tree COMMIT OUT_DIR
#        scripts/fold_check.sh compare SOURCE_DIR TREE
set -euo pipefail

# Write the tag's tree and apply its ECO patches the way its patch rules did
sources() {
    local tag=$1 archive=$2 out=$3
    git rev-parse --verify --quiet "$tag^{commit}" > /dev/null || { echo "fold: FAIL no tag $tag in this checkout (a clone without tags cannot run the fold check: fetch the tags first)"; exit 1; }
    echo "fold: archive of $tag ($(git rev-parse --short "$tag^{commit}")) in $archive"
    rm -rf "$archive" "$out"
    mkdir -p "$archive" "$out"
    git archive "$tag" | tar -x -C "$archive"

    cp -r "$archive/rtl" "$archive/tb" "$archive/tests" "$out/"
    for patch in eco/rtl.patch eco/tb.patch eco/initfc.patch; do
        [ -f "$archive/$patch" ] || { echo "fold: FAIL $tag has no $patch"; exit 1; }
        echo "fold: applying $patch"
        patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$archive/$patch" \
            || { echo "fold: FAIL $patch does not apply after the patches before it"; exit 1; }
    done
    if find "$out" -name '*.rej' -o -name '*.orig' | grep -q .; then
        echo "fold: FAIL rejected hunks in $out"
        exit 1
    fi
    echo "fold: patched sources in $out"
}

# Write rtl/ and tb/ of a commit into a folder
tree() {
    local commit=$1 out=$2
    git cat-file -e "$commit^{commit}" 2>/dev/null || { echo "fold: FAIL no commit $commit in this checkout (a shallow clone cannot run the fold check)"; exit 1; }
    rm -rf "$out"
    mkdir -p "$out"
    git archive "$commit" rtl tb | tar -x -C "$out"
    echo "fold: rtl/ and tb/ of ${commit:0:7} in $out"
}

# Compare rtl/ and tb/ of the patched sources with a tree, byte for byte
compare() {
    local reference=$1 tree=$2 status=0 result differences
    for folder in rtl tb; do
        for side in "$reference/$folder" "$tree/$folder"; do
            [ -d "$side" ] || { echo "fold: FAIL no folder $side"; exit 1; }
        done
        result=0
        differences=$(diff -r --brief "$reference/$folder" "$tree/$folder") || result=$?
        if [ "$result" -gt 1 ]; then
            echo "fold: FAIL diff could not compare $folder (exit $result)"
            exit 1
        fi
        if [ -n "$differences" ]; then
            echo "$differences" | sed 's/^/fold: /'
            status=1
        fi
        echo "fold: $folder: $(find "$reference/$folder" -type f | wc -l) files of the release compared"
    done
    if [ "$status" -ne 0 ]; then
        echo "fold: FAIL $tree differs from $reference"
        exit 1
    fi
    echo "fold: PASS rtl/ and tb/ of $tree equal $reference byte for byte"
}

case ${1:-} in
    sources) shift; sources "$@" ;;
    tree) shift; tree "$@" ;;
    compare) shift; compare "$@" ;;
    *) echo "usage: scripts/fold_check.sh sources TAG ARCHIVE_DIR SOURCE_DIR | tree COMMIT OUT_DIR | compare SOURCE_DIR TREE" >&2; exit 2 ;;
esac
