# Register answers swept across a core reset
