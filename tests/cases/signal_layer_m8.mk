# Signal routing up to M8
export MAX_ROUTING_LAYER = M8
