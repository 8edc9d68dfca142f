s/(capture & ~core_reset)/(~capture \& ~core_reset)/
