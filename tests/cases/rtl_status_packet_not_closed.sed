# a status packet that is leaving at a reset of the sclk domain is not closed with a trailer
s/^    assign close_packet = in_packet && (sclear_h || truncating);$/    assign close_packet = in_packet \&\& !status_packet \&\& (sclear_h || truncating);/
