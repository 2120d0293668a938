# expect: cannot read the inputs: .*floorplan\.def:[0-9]+: unread statement: BLOCKAGES 1 ;
# a placement blockage in a section that the digest does not read
/^END SPECIALNETS/a\
BLOCKAGES 1 ;\
    - PLACEMENT + PARTIAL 81.0 RECT ( 44280 1080 ) ( 46440 2160 ) ;\
END BLOCKAGES
