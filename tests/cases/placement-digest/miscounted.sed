# expect: cannot read the inputs: .*declares 20 components and holds 19
# a fill cell deleted without the section's count
/^ *- FILLER_0_1000 /d
