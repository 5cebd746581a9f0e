# ============================================================================
# add_loop.awk  Scan patterns with a Loop ahead of the chain test
# ============================================================================

/\{\* chain test \*\}/ && !done { print "  Loop 2 { V { } }"; done = 1 }
{ print }
