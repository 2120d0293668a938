# expect: floorplan rows: y 1620 differs
# a row that starts one site later
s/^ROW ROW_2_1 asap7sc7p5t 24840 1620 N DO 400 /ROW ROW_2_1 asap7sc7p5t 24894 1620 N DO 399 /
