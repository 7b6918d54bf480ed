# clock nets are routed on M5 and above, so estimate them with M5 and not the platform's average
set_wire_rc -clock -layer M5
