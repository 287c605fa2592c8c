# Grade's outline after the derivative's

export DIE_AREA = 0 0 6540 916.84
