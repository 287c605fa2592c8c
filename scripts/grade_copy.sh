#!/bin/sh
# Layout copy of the 900 MSa/s grade

# Usage: grade_copy.sh COPY RTL_DIR [SUFFIX...]
# Copy the project's build files into COPY with RTL_DIR as rtl/, then put
# each file of a variant in place of the released file of the same name:
# constraints/NAME_SUFFIX_MODE.sdc for constraints/NAME_MODE.sdc, and
# flow/LEVEL_SUFFIX/FILE for flow/LEVEL/FILE, for each SUFFIX in order
# (900, the grade's, by default). Files whose content is unchanged keep
# their dates, so that only the stages behind a changed file rerun.
set -eu
copy=$1
rtl=$2
shift 2
suffixes=${*:-900}
stage=$copy.stage

rm -rf "$stage"
mkdir -p "$stage" "$copy"
cp -r Makefile constraints flow scripts tools tests tb "$stage"/
cp -r "$rtl" "$stage"/rtl

# Put each variant's files in place
for suffix in $suffixes; do
  for file in constraints/*_"$suffix"_*.sdc; do
    test -f "$file" || continue
    target=$(echo "$file" | sed "s/_${suffix}_/_/")
    echo "grade: $file as $target"
    cp "$file" "$stage/$target"
  done
  for folder in flow/*_"$suffix"; do
    test -d "$folder" || continue
    level=$(basename "$folder" "_$suffix")
    test -d "flow/$level" || { echo "grade: no released flow/$level for $folder"; exit 1; }
    for file in "$folder"/*; do
      echo "grade: $file as flow/$level/$(basename "$file")"
      cp "$file" "$stage/flow/$level/"
    done
  done
done
for suffix in $suffixes; do
  rm -rf "$stage"/flow/*_"$suffix" "$stage"/constraints/*_"$suffix"_*.sdc
done

# Update the copy by content
rsync -rlcp --delete --exclude /build "$stage"/ "$copy"/
rm -rf "$stage"
echo "grade: copy in $copy"
