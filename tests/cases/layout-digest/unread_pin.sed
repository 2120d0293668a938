# expect: cannot read the inputs: .*floorplan\.def:[0-9]+: unread text in pin lane_data\[2\]: \+ ANTENNAPINGATEAREA
# a pin statement that the digest does not read
/^ *- lane_data\[2\] /a\
      + ANTENNAPINGATEAREA 100 LAYER M6
