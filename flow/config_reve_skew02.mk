# Trial of revision E at 0.2 ns of tree skew, not released: revision E's settings with the tree bound of the
# base and revisions C and D

include $(dir $(lastword $(MAKEFILE_LIST)))config_reve.mk

export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.2
