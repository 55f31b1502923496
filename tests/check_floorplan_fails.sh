#!/usr/bin/env bash
# The floorplan check must fail on a database with one sliced register moved, and on a missing one.
set -uo pipefail

placed=$1
folder=$(dirname "$placed")
work=build/flow/check_fails
rm -rf "$work"
mkdir -p "$work"
cp "$placed" "$work/3_place.odb"
cp "$folder/2_floorplan.odb" "$folder/sliced_registers.csv" "$work/"

register=$(awk -F, 'NR == 2 { print $1 }' "$work/sliced_registers.csv")
cat > "$work/move.py" <<PYTHON
import odb
database = odb.dbDatabase.create()
odb.read_db(database, "$work/3_place.odb")
inst = database.getChip().getBlock().findInst(r"$register")
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + 540, y)
inst.setPlacementStatus("FIRM")
odb.write_db(database, "$work/3_place.odb")
PYTHON
openroad -python -exit "$work/move.py" > "$work/move.log" 2>&1 || { echo "could not move $register"; exit 1; }

status=0
openroad -python -exit scripts/check_floorplan.py "$work/3_place.odb" > "$work/moved.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "CHECK_FLOORPLAN FAIL" "$work/moved.log" || ! grep -qF "sliced register $register" "$work/moved.log"; then
    echo "check_floorplan.py passed a moved sliced register"
    status=1
fi
openroad -python -exit scripts/check_floorplan.py "$work/missing.odb" > "$work/missing.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "CHECK_FLOORPLAN FAIL" "$work/missing.log"; then
    echo "check_floorplan.py passed a missing database"
    status=1
fi
grep -h "FAIL" "$work/moved.log" "$work/missing.log"
[ $status -eq 0 ] && echo "check_floorplan.py fails on both bad inputs"
exit $status
