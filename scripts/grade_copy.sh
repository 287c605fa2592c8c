#!/bin/sh
# Layout copy of the 900 MSa/s grade

# Usage: grade_copy.sh COPY RTL_DIR
# Copy the project's build files into COPY with RTL_DIR as rtl/, then put
# each grade file in place of the released file of the same name:
# constraints/NAME_900_MODE.sdc for constraints/NAME_MODE.sdc, and
# flow/LEVEL_900/FILE for flow/LEVEL/FILE. Files whose content is unchanged
# keep their dates, so that only the stages behind a changed file rerun.
set -eu
copy=$1
rtl=$2
stage=$copy.stage

rm -rf "$stage"
mkdir -p "$stage" "$copy"
cp -r Makefile constraints flow scripts tools tests tb "$stage"/
cp -r "$rtl" "$stage"/rtl

# Put the grade's files in place
for file in constraints/*_900_*.sdc; do
  target=$(echo "$file" | sed 's/_900_/_/')
  echo "grade: $file as $target"
  cp "$file" "$stage/$target"
done
for folder in flow/*_900; do
  test -d "$folder" || continue
  level=$(basename "$folder" _900)
  test -d "flow/$level" || { echo "grade: no released flow/$level for $folder"; exit 1; }
  for file in "$folder"/*; do
    echo "grade: $file as flow/$level/$(basename "$file")"
    cp "$file" "$stage/flow/$level/"
  done
done
rm -rf "$stage"/flow/*_900 "$stage"/constraints/*_900_*.sdc

# Update the copy by content
rsync -rlcp --delete --exclude /build "$stage"/ "$copy"/
rm -rf "$stage"
echo "grade: copy in $copy"
