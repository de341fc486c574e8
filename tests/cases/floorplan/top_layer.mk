# expect: MAX_ROUTING_LAYER is TopMetal2
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal2
