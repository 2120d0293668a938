# A released file that the build did not make
# expect: No such file or directory|FAILED open or read
s|floorplan\.def|absent.def|
