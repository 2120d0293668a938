# The first scan input in the nets cut from its chain
# expect: FAIL scan
0,/ SI )/{/ SI )/s/ ( [^()]* SI )//}
