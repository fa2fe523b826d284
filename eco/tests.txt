+test=floor
