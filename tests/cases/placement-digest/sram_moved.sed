# expect: master fakeregfile_64x64: its component differs
# an SRAM moved up by one row
/u_sram\.u_macro /s/( 1080 1104 )/( 1080 1374 )/
