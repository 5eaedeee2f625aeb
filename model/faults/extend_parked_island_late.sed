# Planted fault: an extend of a fully parked island is issued whatever its island need.
# Model: model/tracker_msg.m
s/^                   (holds_marker(a, b) & (!fs | parked_total() + (b - a) > PARK_MAX));$/                   false;/
