# A list that holds no file
# expect: no file to compare
/^[0-9a-f]/d
