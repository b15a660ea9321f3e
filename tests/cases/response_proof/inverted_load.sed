# ----------------------------------------------------------------------
# inverted_load.sed    Response load condition inverted, the survivor
# ----------------------------------------------------------------------
/^    end else if (state == CORE_WAIT && acknowledge_seen) begin$/{
N
s/^    end else if (state == CORE_WAIT && acknowledge_seen) begin\(\n *response <= core_response;\)$/    end else if (!(state == CORE_WAIT \&\& acknowledge_seen)) begin\1/
}
