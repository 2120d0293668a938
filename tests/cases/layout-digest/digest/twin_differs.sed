# expect: cannot read the inputs: .*section placement pins differs from the floorplan's
# the placement's pins marked as the floorplan's with another count
s/^\(section placement pins \)8 \(.*\) as floorplan$/\17 \2 as floorplan/
