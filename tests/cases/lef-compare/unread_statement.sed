# a statement the script does not read, in a pin
/PIN clk/a\    NETEXPR "power VDD" ;
# expect: unread statement NETEXPR
