# case: duplicate-hole
# A duplicate hole updates its plane's frontier.
s/updated_any = in_window \&\& !(duplicate \&\& event_hole);/updated_any = in_window;/
