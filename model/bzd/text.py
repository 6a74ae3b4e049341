WORDS = (
    "the of and to in is was that for it with as his on be at by had are but from or have an they which one you were "
    "her all she there would their we him been has when who will more no if out so said what up its about into than "
    "them can only other new some could time these two may then do first any my now such like our over man me even "
    "most made after also did many before must through back years where much your way well down should because each "
    "just those people how too little state good very make world still own see men work long get here between both "
    "life being under never day same another know while last might us great old year off come since against go came "
    "right used take three place water house light river stone bridge harbour engine signal record archive channel "
    "storage block stream table symbol packet window lane order number value field count length pointer"
).split()


def text(rng, size):
    out = []
    total = 0
    capital = True
    while total < size:
        words = [rng.choice(WORDS) for _ in range(rng.randint(4, 14))]
        if capital:
            words[0] = words[0].capitalize()
        if rng.random() < 0.15:
            words.insert(rng.randrange(len(words)), str(rng.randint(2, 1999)))
        stop = rng.choice([". ", ". ", ". ", ", ", "? ", ".\n"])
        capital = stop != ", "
        sentence = " ".join(words) + stop
        out.append(sentence)
        total += len(sentence)
    return "".join(out).encode("ascii")[:size]
