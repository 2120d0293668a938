# The first scan input in the nets cut from its chain
# expect: FAIL scan
# fault: reaches 0 scan inputs
0,/ SI )/{/ SI )/s/ ( [^()]* SI )//}
