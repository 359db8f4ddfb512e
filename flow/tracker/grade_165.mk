# the grade's partition
PARTITION_DIR = build/$(PARTITION)_165/views
