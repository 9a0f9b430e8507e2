memory_collect
memory_map {t:$mem_v2} {r:WR_PORTS>0} %i
