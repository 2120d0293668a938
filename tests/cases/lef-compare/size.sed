# outline one site wider
s/SIZE 234.144 BY 147.150/SIZE 234.198 BY 147.150/
# expect: size 234.144 x 147.15 against 234.198
