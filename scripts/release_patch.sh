#!/bin/sh
# Writes releases/column_qualifier.patch (the derivative's frozen RTL against rtl/), releases/derivative_150.patch
# (release 3.0's RTL against the derivative's frozen RTL), releases/release_2.0.patch (release 1.3's RTL against
# release 3.0's) and releases/release_1.1.sha256 from the tags v1.1, v1.3, v3.0 and shr_150-rtl-freeze. make
# reverses the patches from rtl/ to recover release 1.1's sources.
set -e
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/a" "$work/b" "$work/release_1.1"
git archive v1.3 rtl eco | tar -x -C "$work/a"
for patch in eco/macro_inputs.patch eco/apb_scan_reset.patch; do
  patch -p1 -s --fuzz=0 -d "$work/a" < "$work/a/$patch"
done
rm -rf "$work/a/eco"
git archive v3.0 rtl | tar -x -C "$work/b"
{
  echo "Release 2.0's changes to release 1.3's RTL, written by scripts/release_patch.sh"
  echo
  (cd "$work" && diff -ru a/rtl b/rtl || [ $? -eq 1 ]) | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/'
} > releases/release_2.0.patch

mkdir -p "$work/c" "$work/d"
git archive shr_150-rtl-freeze rtl | tar -x -C "$work/c"
cp -r rtl "$work/d/"
{
  echo "The 150 MHz derivative's configuration added to release 3.0's RTL, written by scripts/release_patch.sh"
  echo
  (cd "$work" && diff -ruN b/rtl c/rtl || [ $? -eq 1 ]) | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' \
    | sed -E 's/^(diff -ruN) b\/(\S+) c\/(\S+)$/\1 a\/\2 b\/\3/; s/^--- b\//--- a\//; s/^\+\+\+ c\//+++ b\//'
} > releases/derivative_150.patch

{
  echo "The column qualifier with its walk over every candidate column, the operand isolation of the banks' read data and the hit queue's push-or-pop gate enable, added to the 150 MHz derivative's frozen RTL, written by scripts/release_patch.sh"
  echo
  (cd "$work" && diff -ruN c/rtl d/rtl || [ $? -eq 1 ]) | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' \
    | sed -E 's/^(diff -ruN) c\/(\S+) d\/(\S+)$/\1 a\/\2 b\/\3/; s/^--- c\//--- a\//; s/^\+\+\+ d\//+++ b\//'
} > releases/column_qualifier.patch

git archive v1.1 rtl | tar -x -C "$work/release_1.1"
(cd "$work/release_1.1" && sha256sum rtl/*.sv) > releases/release_1.1.sha256
echo "releases/column_qualifier.patch: $(grep -c '^+++ ' releases/column_qualifier.patch) files"
echo "releases/derivative_150.patch: $(grep -c '^+++ ' releases/derivative_150.patch) files; releases/release_2.0.patch: $(grep -c '^+++ ' releases/release_2.0.patch) files; releases/release_1.1.sha256: $(wc -l < releases/release_1.1.sha256) files"
